// Branch metric, nearest pair and uncoded bits of each of the eight subsets.
module cmb_branch_metric (
    input  logic            clk_step,
    input  logic            rst_n,
    input  logic            c1_valid,
    input  logic            c1_frame_start,
    input  logic [3:0]      c1_profile,
    input  logic [2:0]      c1_constellation,
    input  logic [3:0][4:0] c1_distance_i,
    input  logic [3:0][4:0] c1_distance_q,
    input  logic [3:0][1:0] c1_block_i,
    input  logic [3:0][1:0] c1_block_q,
    output logic            c2_valid,
    output logic            c2_frame_start,
    output logic [3:0]      c2_profile,
    output logic [7:0][7:0] c2_metric,       // BM of each subset
    output logic [7:0][4:0] c2_uncoded,      // u of each subset
    output logic [7:0]      c2_half,         // h of each subset, 1 for the second pair
    output logic [3:0]      c2_reliability
);

    localparam int SUBSETS = 8;
    localparam int RESIDUES = 4;
    localparam int METRIC_LIMIT = 255;
    localparam int RELIABILITY_BEST = 15;

    // Residue of each axis for pair h of subset s = 4 z2 + 2 z1 + z0
    function automatic int residue_i(int subset, int half);
        int z1;
        z1 = (subset / 2) % 2;
        return z1 + 2 * half;
    endfunction

    function automatic int residue_q(int subset, int half);
        int z0;
        int z1;
        int z2;
        z0 = subset % 2;
        z1 = (subset / 2) % 2;
        z2 = subset / 4;
        return 2 * (z2 ^ half) + (z0 ^ z1);
    endfunction

    // At most 15 * 15, so the low eight bits of the product are exact
    function automatic logic [7:0] square(logic signed [4:0] distance);
        logic signed [7:0] wide;
        wide = 8'(distance);
        return 8'(wide * wide);
    endfunction

    // SQUARES
    logic [7:0] square_i [RESIDUES];
    logic [7:0] square_q [RESIDUES];

    always_comb begin
        for (int r = 0; r < RESIDUES; r++) begin
            square_i[r] = square(c1_distance_i[r]);
            square_q[r] = square(c1_distance_q[r]);
        end
    end

    // SUBSET METRICS
    // The uncoded fields never overlap, because each block index is clamped to N/4 - 1.
    logic [1:0] uncoded_shift;   // 1 + log2(NI/4)
    logic [8:0] pair_distance [SUBSETS][2];
    logic [4:0] pair_uncoded [SUBSETS][2];
    logic       half [SUBSETS];
    logic [8:0] nearest [SUBSETS];
    logic [7:0] metric [SUBSETS];
    logic [4:0] uncoded [SUBSETS];

    always_comb begin
        case (c1_constellation)
            3'd0: uncoded_shift = 2'd1;
            3'd1: uncoded_shift = 2'd2;
            3'd2: uncoded_shift = 2'd2;
            default: uncoded_shift = 2'd3;
        endcase

        for (int s = 0; s < SUBSETS; s++) begin
            for (int h = 0; h < 2; h++) begin
                pair_distance[s][h] = 9'(square_i[residue_i(s, h)]) + 9'(square_q[residue_q(s, h)]);
                pair_uncoded[s][h] = 5'(h) | 5'({c1_block_i[residue_i(s, h)], 1'b0}) | (5'(c1_block_q[residue_q(s, h)]) << uncoded_shift);
            end

            half[s] = pair_distance[s][1] < pair_distance[s][0];
            nearest[s] = half[s] ? pair_distance[s][1] : pair_distance[s][0];
            metric[s] = nearest[s] > 9'(METRIC_LIMIT) ? 8'(METRIC_LIMIT) : nearest[s][7:0];
            uncoded[s] = half[s] ? pair_uncoded[s][1] : pair_uncoded[s][0];
        end
    end

    // RELIABILITY
    // Every residue pair belongs to exactly one subset, so the smallest subset metric is the
    // sum of the smallest square on each axis. This keeps the metric compares off this path.
    logic [3:0] smallest_i;
    logic [3:0] smallest_q;
    logic [8:0] smallest_metric;
    logic [8:0] quarter;
    logic [3:0] reliability;

    function automatic logic [3:0] magnitude(logic [4:0] distance);
        return distance[4] ? 4'(-distance) : distance[3:0];
    endfunction

    function automatic logic [3:0] smallest(logic [3:0][4:0] distance);
        logic [3:0] low;
        logic [3:0] high;
        low = magnitude(distance[0]) < magnitude(distance[1]) ? magnitude(distance[0]) : magnitude(distance[1]);
        high = magnitude(distance[2]) < magnitude(distance[3]) ? magnitude(distance[2]) : magnitude(distance[3]);
        return low < high ? low : high;
    endfunction

    always_comb begin
        smallest_i = smallest(c1_distance_i);
        smallest_q = smallest(c1_distance_q);
        smallest_metric = 9'(8'(smallest_i) * 8'(smallest_i)) + 9'(8'(smallest_q) * 8'(smallest_q));
        quarter = smallest_metric / 9'd4;
        if (quarter > 9'(RELIABILITY_BEST)) begin
            reliability = 4'd0;
        end else begin
            reliability = 4'(9'(RELIABILITY_BEST) - quarter);
        end
    end

    // C2 REGISTERS
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            c2_valid <= 1'b0;
            c2_frame_start <= 1'b0;
            c2_profile <= '0;
            c2_metric <= '0;
            c2_uncoded <= '0;
            c2_half <= '0;
            c2_reliability <= '0;
        end else begin
            c2_valid <= c1_valid;
            c2_frame_start <= c1_frame_start;
            c2_profile <= c1_profile;
            for (int s = 0; s < SUBSETS; s++) begin
                c2_metric[s] <= metric[s];
                c2_uncoded[s] <= uncoded[s];
                c2_half[s] <= half[s];
            end
            c2_reliability <= reliability;
        end
    end

endmodule
