// Six-deep register exchange of survivor subsets and the best-state select.
module cmb_survivor (
    input  logic             clk_step,
    input  logic             rst_n,
    input  logic             tb_valid,
    input  logic [15:0]      tb_decision,      // dec of each state, as in the traceback word
    input  logic [7:0][11:0] path_metric,
    output logic [2:0]       tentative_subset  // SR[best][5]
);

    localparam int STATES = 8;
    localparam int DEPTH = 6;
    localparam int METRIC_WIDTH = 12;

    // Subset on the branch from predecessor p = 2B + C into state 4A' + 2B' + C'
    function automatic logic [2:0] branch_subset(int state, logic [1:0] branch);
        logic a_next;
        logic b_next;
        logic c_next;
        a_next = 1'((state / 4) % 2);
        b_next = 1'((state / 2) % 2);
        c_next = 1'(state % 2);
        return {b_next ^ branch[0], a_next ^ branch[1], c_next};
    endfunction

    // a < b in the modulo sense: (a - b) mod 4096 is 2048 or more
    function automatic logic below(logic [METRIC_WIDTH-1:0] a, logic [METRIC_WIDTH-1:0] b);
        logic [METRIC_WIDTH-1:0] difference;
        difference = a - b;
        return difference[METRIC_WIDTH-1];
    endfunction

    // REGISTER EXCHANGE
    // A step that is not valid left no decisions, so the survivors hold.
    logic [2:0] survivor [STATES][DEPTH];
    logic [1:0] decision [STATES];

    always_comb begin
        for (int state = 0; state < STATES; state++) begin
            decision[state] = tb_decision[2 * state +: 2];
        end
    end

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            for (int state = 0; state < STATES; state++) begin
                for (int i = 0; i < DEPTH; i++) begin
                    survivor[state][i] <= '0;
                end
            end
        end else if (tb_valid) begin
            for (int state = 0; state < STATES; state++) begin
                survivor[state][0] <= branch_subset(state, decision[state]);
                for (int i = 1; i < DEPTH; i++) begin
                    survivor[state][i] <= survivor[4 * (state % 2) + int'(decision[state])][i - 1];
                end
            end
        end
    end

    // BEST STATE
    // Every pair of states is compared at once, and the tree then only steers compare bits.
    // The higher index of a pair wins only when its metric is strictly smaller.
    logic       lower [STATES][STATES];   // lower[i][j]: PM[i] below PM[j], for i above j
    logic [2:0] pair_state [4];
    logic [2:0] quad_state [2];
    logic [2:0] best_next;
    logic [2:0] best_state;

    always_comb begin
        for (int i = 0; i < STATES; i++) begin
            for (int j = 0; j < STATES; j++) begin
                lower[i][j] = i > j && below(path_metric[i], path_metric[j]);
            end
        end

        for (int pair = 0; pair < 4; pair++) begin
            pair_state[pair] = lower[2 * pair + 1][2 * pair] ? 3'(2 * pair + 1) : 3'(2 * pair);
        end

        for (int quad = 0; quad < 2; quad++) begin
            if (lower[pair_state[2 * quad + 1]][pair_state[2 * quad]]) begin
                quad_state[quad] = pair_state[2 * quad + 1];
            end else begin
                quad_state[quad] = pair_state[2 * quad];
            end
        end

        best_next = lower[quad_state[1]][quad_state[0]] ? quad_state[1] : quad_state[0];
    end

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            best_state <= '0;
        end else begin
            best_state <= best_next;
        end
    end

    // TENTATIVE SUBSET
    always_comb begin
        tentative_subset = survivor[best_state][DEPTH - 1];
    end

endmodule
