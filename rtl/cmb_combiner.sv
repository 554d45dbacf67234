// Sum of the two branch outputs into the combined symbol, with the symbol tag beside it.
module cmb_combiner (
    input  logic        clk_step,
    input  logic        rst_n,
    input  logic [31:0] sum0_i,
    input  logic [31:0] sum0_q,
    input  logic [31:0] sum1_i,
    input  logic [31:0] sum1_q,
    input  logic        x_valid,
    input  logic        x_gen,
    input  logic        x_frame_start,
    input  logic [3:0]  x_profile,
    input  logic [2:0]  x_constellation,
    input  logic [3:0]  x_mu,
    input  logic        x_adapt,
    output logic [11:0] y_i,
    output logic [11:0] y_q,
    output logic        c0_valid,
    output logic        c0_gen,
    output logic        c0_frame_start,
    output logic [3:0]  c0_profile,
    output logic [2:0]  c0_constellation,
    output logic [3:0]  c0_mu,
    output logic        c0_adapt
);

    localparam int TAG_BITS = 15;

    logic [TAG_BITS-1:0] x_tag;
    logic [TAG_BITS-1:0] f1_tag;
    logic [TAG_BITS-1:0] f2_tag;

    // floor(total / 2^14) clipped to 12 bits
    function automatic logic [11:0] scale(logic [31:0] branch0, logic [31:0] branch1);
        logic signed [32:0] total;
        logic signed [18:0] shifted;

        total = 33'(signed'(branch0)) + 33'(signed'(branch1));
        shifted = 19'(total >>> 14);
        if (shifted > 19'sd2047) begin
            return 12'h7ff;
        end
        if (shifted < -19'sd2048) begin
            return 12'h800;
        end
        return shifted[11:0];
    endfunction

    // TAG PIPELINE
    assign x_tag = {x_valid, x_gen, x_frame_start, x_profile, x_constellation, x_mu, x_adapt};

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            f1_tag <= '0;
            f2_tag <= '0;
        end else begin
            f1_tag <= x_tag;
            f2_tag <= f1_tag;
        end
    end

    // C0 COMBINED SYMBOL
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            y_i <= '0;
            y_q <= '0;
            c0_valid <= 1'b0;
            c0_gen <= 1'b0;
            c0_frame_start <= 1'b0;
            c0_profile <= '0;
            c0_constellation <= '0;
            c0_mu <= '0;
            c0_adapt <= 1'b0;
        end else begin
            y_i <= scale(sum0_i, sum1_i);
            y_q <= scale(sum0_q, sum1_q);
            {c0_valid, c0_gen, c0_frame_start, c0_profile, c0_constellation, c0_mu, c0_adapt} <= f2_tag;
        end
    end

endmodule
