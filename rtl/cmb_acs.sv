// Add-compare-select of the 8-state trellis, one step per symbol, with the traceback word register.
module cmb_acs (
    input  logic             clk_step,
    input  logic             rst_n,
    input  logic             c2_valid,
    input  logic             c2_frame_start,
    input  logic [3:0]       c2_profile,
    input  logic [7:0][7:0]  c2_metric,
    input  logic [7:0][4:0]  c2_uncoded,
    input  logic [3:0]       c2_reliability,
    output logic             tb_valid,
    output logic             tb_frame_start,
    output logic [63:0]      tb_word,
    output logic [7:0][11:0] path_metric     // PM after the last step
);

    localparam int STATES = 8;
    localparam int BRANCHES = 4;
    localparam int SUBSETS = 8;
    localparam int METRIC_WIDTH = 12;

    // Subset on the branch from predecessor p = 2B + C into state 4A' + 2B' + C'
    function automatic int branch_subset(int state, int branch);
        int a_next;
        int b_next;
        int c_next;
        a_next = state / 4;
        b_next = (state / 2) % 2;
        c_next = state % 2;
        return 4 * (b_next ^ (branch % 2)) + 2 * (a_next ^ (branch / 2)) + c_next;
    endfunction

    // ADD
    logic [METRIC_WIDTH-1:0] candidate [STATES][BRANCHES];

    always_comb begin
        for (int state = 0; state < STATES; state++) begin
            for (int p = 0; p < BRANCHES; p++) begin
                candidate[state][p] = path_metric[4 * (state % 2) + p] + METRIC_WIDTH'(c2_metric[branch_subset(state, p)]);
            end
        end
    end

    // DIFFERENCES
    // The predecessors of a state lie in one half of the states and its branch subsets share
    // the parity C', so each compare splits into a path metric difference and a branch metric
    // difference that four states have in common. This leaves one carry chain per compare.
    logic [METRIC_WIDTH-1:0] path_difference [2][BRANCHES][BRANCHES];   // PM[4c + i] - PM[4c + j], i above j
    logic [METRIC_WIDTH-1:0] branch_difference [SUBSETS][SUBSETS];      // BM[a] - BM[b], a above b, same parity

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int i = 0; i < BRANCHES; i++) begin
                for (int j = 0; j < BRANCHES; j++) begin
                    if (i > j) begin
                        path_difference[c][i][j] = path_metric[4 * c + i] - path_metric[4 * c + j];
                    end else begin
                        path_difference[c][i][j] = '0;
                    end
                end
            end
        end

        for (int a = 0; a < SUBSETS; a++) begin
            for (int b = 0; b < SUBSETS; b++) begin
                if (a > b && a % 2 == b % 2) begin
                    branch_difference[a][b] = METRIC_WIDTH'(c2_metric[a]) - METRIC_WIDTH'(c2_metric[b]);
                end else begin
                    branch_difference[a][b] = '0;
                end
            end
        end
    end

    // COMPARE AND SELECT
    // All six compares of a state run in parallel. The pair winners then only steer which
    // compare decides between them, which gives the same choice as comparing in two rounds.
    logic                    below [STATES][BRANCHES][BRANCHES];   // candidate i below candidate j, i above j
    logic [METRIC_WIDTH-1:0] difference;
    int                      subset_i;
    int                      subset_j;
    logic       upper_wins [STATES];
    logic [1:0] lower_pick [STATES];
    logic [1:0] upper_pick [STATES];
    logic [1:0] decision [STATES];
    logic [METRIC_WIDTH-1:0] lower_metric [STATES];
    logic [METRIC_WIDTH-1:0] upper_metric [STATES];
    logic [METRIC_WIDTH-1:0] survivor_metric [STATES];

    always_comb begin
        difference = '0;
        subset_i = 0;
        subset_j = 0;
        for (int state = 0; state < STATES; state++) begin
            for (int i = 0; i < BRANCHES; i++) begin
                for (int j = 0; j < BRANCHES; j++) begin
                    subset_i = branch_subset(state, i);
                    subset_j = branch_subset(state, j);
                    if (subset_i > subset_j) begin
                        difference = path_difference[state % 2][i][j] + branch_difference[subset_i][subset_j];
                    end else begin
                        difference = path_difference[state % 2][i][j] - branch_difference[subset_j][subset_i];
                    end
                    below[state][i][j] = i > j && difference[METRIC_WIDTH-1];
                end
            end

            lower_pick[state] = below[state][1][0] ? 2'd1 : 2'd0;
            upper_pick[state] = below[state][3][2] ? 2'd3 : 2'd2;
            lower_metric[state] = below[state][1][0] ? candidate[state][1] : candidate[state][0];
            upper_metric[state] = below[state][3][2] ? candidate[state][3] : candidate[state][2];
            upper_wins[state] = below[state][upper_pick[state]][lower_pick[state]];

            decision[state] = upper_wins[state] ? upper_pick[state] : lower_pick[state];
            survivor_metric[state] = upper_wins[state] ? upper_metric[state] : lower_metric[state];
        end
    end

    // PATH METRICS
    // A symbol that is not valid is no trellis step, so the metrics hold.
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            path_metric <= '0;
        end else if (c2_valid) begin
            for (int state = 0; state < STATES; state++) begin
                path_metric[state] <= survivor_metric[state];
            end
        end
    end

    // TRACEBACK WORD
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            tb_valid <= 1'b0;
            tb_frame_start <= 1'b0;
            tb_word <= '0;
        end else begin
            tb_valid <= c2_valid;
            tb_frame_start <= c2_frame_start;
            for (int state = 0; state < STATES; state++) begin
                tb_word[2 * state +: 2] <= decision[state];
            end
            for (int s = 0; s < SUBSETS; s++) begin
                tb_word[16 + 5 * s +: 5] <= c2_uncoded[s];
            end
            tb_word[59:56] <= c2_profile;
            tb_word[63:60] <= c2_reliability;
        end
    end

endmodule
