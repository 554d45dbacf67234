// Feedforward equalizer of one branch with its sign-error LMS tap update.
module cmb_ffe #(
    parameter int TAPS = 2
) (
    input  logic               clk_step,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [23:0]        x_in,
    input  logic               c12_update,
    input  logic               c12_gen,
    input  logic               c12_sign_i,
    input  logic               c12_sign_q,
    input  logic [3:0]         c12_mu,
    input  logic               gen_current,
    input  logic               swap,
    input  logic               swap_keep,
    input  logic [TAPS*32-1:0] shadow,
    output logic [TAPS*32-1:0] taps,
    output logic [31:0]        sum_i,
    output logic [31:0]        sum_q
);

    // The step of symbol n is formed from x(n-k) while x(n+15) is in the X register, with the C12 broadcast
    localparam int LAG = 15;
    localparam int WIDTH = 30;              // carry-save width, holds any sum of TAPS products
    localparam int PRODUCTS = 2 * TAPS;     // real products in each component
    localparam int DIGITS = 6;              // radix-4 digits of a 12-bit sample
    localparam int ROWS = PRODUCTS * DIGITS + 1;

    // Every Booth row is stored with its sign bit inverted, which adds 2^16 a row
    localparam logic [WIDTH-1:0] ROW_BIAS = WIDTH'(-(PRODUCTS * 1365 * 65536));

    logic [23:0] sample [LAG];              // sample[j] is x(m-j) in interval m, sample[0] is X
    logic [13:0] update_sum [TAPS];         // xI + xQ of x(m-15-k)
    logic [13:0] update_difference [TAPS];  // xI - xQ of x(m-15-k)

    logic [WIDTH-1:0] rows_i [ROWS];
    logic [WIDTH-1:0] rows_q [ROWS];
    logic [WIDTH-1:0] tree_sum_i;
    logic [WIDTH-1:0] tree_carry_i;
    logic [WIDTH-1:0] tree_sum_q;
    logic [WIDTH-1:0] tree_carry_q;
    logic [WIDTH-1:0] f1_sum_i;             // F1 products in carry-save form
    logic [WIDTH-1:0] f1_carry_i;
    logic [WIDTH-1:0] f1_sum_q;
    logic [WIDTH-1:0] f1_carry_q;
    logic [WIDTH-1:0] branch_i;
    logic [WIDTH-1:0] branch_q;

    // Each branch keeps its own copy beside its taps, so synthesis must not merge the two
    (* keep *) logic c13_update;
    (* keep *) logic c13_gen;
    logic        c13_carry_i;               // 1 for a positive error: the addend is inverted
    logic        c13_carry_q;
    logic [16:0] c13_addend_i [TAPS];
    logic [16:0] c13_addend_q [TAPS];

    logic                tap_load;
    logic                tap_clk;
    logic [TAPS*32-1:0]  tap_next;

    // Booth row of a coefficient times one radix-4 digit of a sample
    function automatic logic [WIDTH-1:0] booth_row(
        logic [15:0] coefficient,
        logic [2:0]  bits,
        logic        negate,
        logic        carry_in,
        int          digit
    );
        logic        one;
        logic        two;
        logic        negative;
        logic [16:0] multiple;
        logic [16:0] row;
        logic [WIDTH-1:0] shifted;

        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        negative = bits[2] ^ negate;
        multiple = ({17{one}} & {coefficient[15], coefficient}) | ({17{two}} & {coefficient, 1'b0});
        row = multiple ^ {17{negative}};
        shifted = WIDTH'({~row[16], row[15:0]}) << (2 * digit);

        // The previous digit's negation bit sits in the two free bits below the row
        if (digit > 0) begin
            shifted[2*digit-2] = carry_in;
        end
        return shifted;
    endfunction

    function automatic logic [15:0] saturate16(logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'h7fff;
        end
        if (value < -17'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // X REGISTER AND SAMPLE DELAY LINE
    // The update needs only xI + xQ and xI - xQ, so the line stores those for its last taps.
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < LAG; j++) begin
                sample[j] <= '0;
            end
            for (int k = 0; k < TAPS; k++) begin
                update_sum[k] <= '0;
                update_difference[k] <= '0;
            end
        end else begin
            sample[0] <= x_in;
            for (int j = 1; j < LAG; j++) begin
                sample[j] <= sample[j-1];
            end
            update_sum[0] <= 14'(signed'(sample[LAG-1][11:0])) + 14'(signed'(sample[LAG-1][23:12]));
            update_difference[0] <= 14'(signed'(sample[LAG-1][11:0])) - 14'(signed'(sample[LAG-1][23:12]));
            for (int k = 1; k < TAPS; k++) begin
                update_sum[k] <= update_sum[k-1];
                update_difference[k] <= update_difference[k-1];
            end
        end
    end

    // BOOTH ROWS
    // Component I sums cI*xI - cQ*xQ and component Q sums cI*xQ + cQ*xI over the taps.
    always_comb begin
        logic [12:0] x_i;
        logic [12:0] x_q;
        logic [15:0] coefficient_i;
        logic [15:0] coefficient_q;
        logic [2:0]  top_i;
        logic [2:0]  top_q;
        logic [PRODUCTS-1:0] negative_i;
        logic [PRODUCTS-1:0] negative_q;
        logic [2:0] digit_xi;
        logic [2:0] digit_xq;

        negative_i = '0;
        negative_q = '0;
        for (int d = 0; d < DIGITS; d++) begin
            for (int k = 0; k < TAPS; k++) begin
                x_i = {sample[k][11:0], 1'b0};
                x_q = {sample[k][23:12], 1'b0};
                coefficient_i = taps[32*k+16 +: 16];
                coefficient_q = taps[32*k +: 16];
                digit_xi = x_i[2*d +: 3];
                digit_xq = x_q[2*d +: 3];
                rows_i[PRODUCTS*d+2*k] = booth_row(coefficient_i, digit_xi, 1'b0, negative_i[2*k], d);
                rows_i[PRODUCTS*d+2*k+1] = booth_row(coefficient_q, digit_xq, 1'b1, negative_i[2*k+1], d);
                rows_q[PRODUCTS*d+2*k] = booth_row(coefficient_i, digit_xq, 1'b0, negative_q[2*k], d);
                rows_q[PRODUCTS*d+2*k+1] = booth_row(coefficient_q, digit_xi, 1'b0, negative_q[2*k+1], d);
                negative_i[2*k] = digit_xi[2];
                negative_i[2*k+1] = ~digit_xq[2];
                negative_q[2*k] = digit_xq[2];
                negative_q[2*k+1] = digit_xi[2];
            end
        end

        // Negation bits of the top digit are counted into the bias row
        top_i = '0;
        top_q = '0;
        for (int p = 0; p < PRODUCTS; p++) begin
            top_i = top_i + 3'(negative_i[p]);
            top_q = top_q + 3'(negative_q[p]);
        end
        rows_i[ROWS-1] = ROW_BIAS | (WIDTH'(top_i) << (2 * DIGITS - 2));
        rows_q[ROWS-1] = ROW_BIAS | (WIDTH'(top_q) << (2 * DIGITS - 2));
    end

    cmb_csa_tree #(
        .COUNT (ROWS),
        .WIDTH (WIDTH)
    ) u_tree_i (
        .operand (rows_i),
        .sum     (tree_sum_i),
        .carry   (tree_carry_i)
    );

    cmb_csa_tree #(
        .COUNT (ROWS),
        .WIDTH (WIDTH)
    ) u_tree_q (
        .operand (rows_q),
        .sum     (tree_sum_q),
        .carry   (tree_carry_q)
    );

    // F1 PRODUCTS
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            f1_sum_i <= '0;
            f1_carry_i <= '0;
            f1_sum_q <= '0;
            f1_carry_q <= '0;
        end else begin
            f1_sum_i <= tree_sum_i;
            f1_carry_i <= tree_carry_i;
            f1_sum_q <= tree_sum_q;
            f1_carry_q <= tree_carry_q;
        end
    end

    // F2 BRANCH SUM
    assign branch_i = f1_sum_i + f1_carry_i;
    assign branch_q = f1_sum_q + f1_carry_q;

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= {{(32-WIDTH){branch_i[WIDTH-1]}}, branch_i};
            sum_q <= {{(32-WIDTH){branch_q[WIDTH-1]}}, branch_q};
        end
    end

    // C13 STEP REGISTERS
    // The step is +-(xI + xQ) or +-(xI - xQ), rounded to nearest at 2^mu. For a negative
    // step floor(-m + h) / 2^mu equals -floor((m + h - 1) / 2^mu) when mu > 0, so one offset
    // per component folds the rounding and the sign. The shift is done against the C12
    // broadcast, which leaves C14 only an add with a carry-in and the saturation.
    logic [16:0] step_addend_i [TAPS];
    logic [16:0] step_addend_q [TAPS];

    always_comb begin
        logic               same_sign;
        logic               shifting;
        logic signed [16:0] half;
        logic signed [16:0] offset_i;
        logic signed [16:0] offset_q;
        logic signed [16:0] magnitude_i;
        logic signed [16:0] magnitude_q;
        logic signed [16:0] shifted_i;
        logic signed [16:0] shifted_q;

        same_sign = c12_sign_i == c12_sign_q;
        shifting = c12_mu != 4'd0;
        half = 17'(17'sd1 <<< c12_mu) >>> 1;
        offset_i = half - {16'd0, c12_sign_i && shifting};
        offset_q = half - {16'd0, c12_sign_q && shifting};
        for (int k = 0; k < TAPS; k++) begin
            magnitude_i = 17'(signed'(same_sign ? update_sum[k] : update_difference[k])) + offset_i;
            magnitude_q = 17'(signed'(same_sign ? update_difference[k] : update_sum[k])) + offset_q;
            shifted_i = magnitude_i >>> c12_mu;
            shifted_q = magnitude_q >>> c12_mu;
            step_addend_i[k] = shifted_i ^ {17{~c12_sign_i}};
            step_addend_q[k] = shifted_q ^ {17{~c12_sign_q}};
        end
    end

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            c13_update <= 1'b0;
            c13_gen <= 1'b0;
            c13_carry_i <= 1'b0;
            c13_carry_q <= 1'b0;
            for (int k = 0; k < TAPS; k++) begin
                c13_addend_i[k] <= '0;
                c13_addend_q[k] <= '0;
            end
        end else begin
            c13_update <= c12_update;
            c13_gen <= c12_gen;
            c13_carry_i <= ~c12_sign_i;
            c13_carry_q <= ~c12_sign_q;
            for (int k = 0; k < TAPS; k++) begin
                c13_addend_i[k] <= step_addend_i[k];
                c13_addend_q[k] <= step_addend_q[k];
            end
        end
    end

    // C14 TAP UPDATE
    always_comb begin
        logic signed [16:0] next_i;
        logic signed [16:0] next_q;

        for (int k = 0; k < TAPS; k++) begin
            next_i = 17'(signed'(taps[32*k+16 +: 16])) + c13_addend_i[k] + {16'd0, c13_carry_i};
            next_q = 17'(signed'(taps[32*k +: 16])) + c13_addend_q[k] + {16'd0, c13_carry_q};
            tap_next[32*k +: 32] = swap ? shadow[32*k +: 32] : {saturate16(next_i), saturate16(next_q)};
        end
    end

    // A swap takes the shadow set or keeps the taps, and drops the update due at its edge
    assign tap_load = swap ? ~swap_keep : (c13_update & (c13_gen == gen_current));

    cmb_clock_gate u_tap_gate (
        .clk         (clk_step),
        .enable      (tap_load),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            taps <= (TAPS*32)'({16'd8192, 16'd0});
        end else begin
            taps <= tap_next;
        end
    end

endmodule
