// Tentative point, error, update control and the error broadcast register.
module cmb_error (
    input  logic        clk_step,
    input  logic        rst_n,
    input  logic [11:0] y_i,
    input  logic [11:0] y_q,
    input  logic        c0_valid,
    input  logic        c0_gen,
    input  logic [2:0]  c0_constellation,
    input  logic [3:0]  c0_mu,
    input  logic        c0_adapt,
    input  logic [7:0]  c2_half,
    input  logic [2:0]  tentative_subset,
    output logic        quality_valid,
    output logic        quality_marginal,
    output logic        c12_update,
    output logic        c12_gen,
    output logic        c12_sign_i,
    output logic        c12_sign_q,
    output logic [3:0]  c12_mu
);

    localparam int SYMBOL_DELAY = 9;   // C1 to C9
    localparam int HALF_DELAY = 7;     // C3 to C9
    localparam int AXES = 2;
    localparam int ERROR_WIDTH = 13;

    // SYMBOL DELAY LINE
    // The symbol waits here for the survivors of the five steps after it.
    logic [SYMBOL_DELAY-1:0][11:0] line_i;
    logic [SYMBOL_DELAY-1:0][11:0] line_q;
    logic [SYMBOL_DELAY-1:0]       line_valid;
    logic [SYMBOL_DELAY-1:0]       line_gen;
    logic [SYMBOL_DELAY-1:0][2:0]  line_constellation;
    logic [SYMBOL_DELAY-1:0][3:0]  line_mu;
    logic [SYMBOL_DELAY-1:0]       line_adapt;
    logic [HALF_DELAY-1:0][7:0]    line_half;

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            line_i <= '0;
            line_q <= '0;
            line_valid <= '0;
            line_gen <= '0;
            line_constellation <= '0;
            line_mu <= '0;
            line_adapt <= '0;
            line_half <= '0;
        end else begin
            line_i <= {line_i[SYMBOL_DELAY-2:0], y_i};
            line_q <= {line_q[SYMBOL_DELAY-2:0], y_q};
            line_valid <= {line_valid[SYMBOL_DELAY-2:0], c0_valid};
            line_gen <= {line_gen[SYMBOL_DELAY-2:0], c0_gen};
            line_constellation <= {line_constellation[SYMBOL_DELAY-2:0], c0_constellation};
            line_mu <= {line_mu[SYMBOL_DELAY-2:0], c0_mu};
            line_adapt <= {line_adapt[SYMBOL_DELAY-2:0], c0_adapt};
            line_half <= {line_half[HALF_DELAY-2:0], c2_half};
        end
    end

    // CONSTELLATION GRID
    logic [2:0] constellation;
    logic [4:0] levels [AXES];   // N of each axis
    logic [3:0] step_shift;      // sh, S = 2^sh

    always_comb begin
        constellation = line_constellation[SYMBOL_DELAY-1];
        case (constellation)
            3'd0: begin
                levels[0] = 5'd4;
                levels[1] = 5'd4;
                step_shift = 4'd8;
            end
            3'd1: begin
                levels[0] = 5'd8;
                levels[1] = 5'd4;
                step_shift = 4'd7;
            end
            3'd2: begin
                levels[0] = 5'd8;
                levels[1] = 5'd8;
                step_shift = 4'd7;
            end
            3'd3: begin
                levels[0] = 5'd16;
                levels[1] = 5'd8;
                step_shift = 4'd6;
            end
            default: begin
                levels[0] = 5'd16;
                levels[1] = 5'd16;
                step_shift = 4'd6;
            end
        endcase
    end

    // TENTATIVE POINT AND ERROR
    // The residues of the subset's nearest pair follow from the subset and its h bit, and the
    // level on each axis is sliced again from the delayed symbol, exactly as the slicer did.
    logic               half;
    logic [1:0]         residue [AXES];
    logic signed [11:0] sample [AXES];
    logic signed [6:0]  coarse [AXES];
    logic signed [7:0]  offset [AXES];
    logic        [1:0]  block_limit [AXES];
    logic        [1:0]  block [AXES];
    logic        [3:0]  level [AXES];
    logic signed [5:0]  point_steps [AXES];   // 2a - N + 1
    logic signed [ERROR_WIDTH-1:0] point [AXES];
    logic signed [ERROR_WIDTH-1:0] error [AXES];

    always_comb begin
        half = line_half[HALF_DELAY-1][tentative_subset];
        residue[0] = {half, tentative_subset[1]};
        residue[1] = {tentative_subset[2] ^ half, tentative_subset[0] ^ tentative_subset[1]};
        sample[0] = line_i[SYMBOL_DELAY-1];
        sample[1] = line_q[SYMBOL_DELAY-1];

        for (int axis = 0; axis < AXES; axis++) begin
            case (step_shift)
                4'd8: coarse[axis] = 7'(sample[axis] >>> 7);
                4'd7: coarse[axis] = 7'(sample[axis] >>> 6);
                default: coarse[axis] = 7'(sample[axis] >>> 5);
            endcase
            block_limit[axis] = 2'(levels[axis][4:2] - 3'd1);
            offset[axis] = 8'(coarse[axis]) + 8'({levels[axis], 1'b0}) + 8'd6 - 8'({residue[axis], 2'b00});

            if (offset[axis] < 0) begin
                block[axis] = 2'd0;
            end else if (offset[axis][6:4] > {1'b0, block_limit[axis]}) begin
                block[axis] = block_limit[axis];
            end else begin
                block[axis] = offset[axis][5:4];
            end

            level[axis] = {block[axis], residue[axis]};
            point_steps[axis] = 6'({level[axis], 1'b1}) - 6'(levels[axis]);
            point[axis] = ERROR_WIDTH'(point_steps[axis]) <<< step_shift;
            error[axis] = ERROR_WIDTH'(sample[axis]) - point[axis];
        end
    end

    // C10 REGISTERS
    logic                   c10_valid;
    logic                   c10_gen;
    logic [3:0]             c10_mu;
    logic                   c10_adapt;
    logic [ERROR_WIDTH-1:0] c10_error_i;
    logic [ERROR_WIDTH-1:0] c10_error_q;
    logic [3:0]             c10_step_shift;

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            c10_valid <= 1'b0;
            c10_gen <= 1'b0;
            c10_mu <= '0;
            c10_adapt <= 1'b0;
            c10_error_i <= '0;
            c10_error_q <= '0;
            c10_step_shift <= '0;
        end else begin
            c10_valid <= line_valid[SYMBOL_DELAY-1];
            c10_gen <= line_gen[SYMBOL_DELAY-1];
            c10_mu <= line_mu[SYMBOL_DELAY-1];
            c10_adapt <= line_adapt[SYMBOL_DELAY-1];
            c10_error_i <= error[0];
            c10_error_q <= error[1];
            c10_step_shift <= step_shift;
        end
    end

    // QUALITY
    // Judged from the C10 registers, so the whole error word is kept in the
    // base design and a later check on its magnitude needs no new flops.
    logic signed [ERROR_WIDTH-1:0] half_step;
    logic signed [ERROR_WIDTH-1:0] c10_error [AXES];
    logic                          marginal [AXES];

    always_comb begin
        half_step = ERROR_WIDTH'(1) <<< (c10_step_shift - 4'd1);
        c10_error[0] = c10_error_i;
        c10_error[1] = c10_error_q;
        for (int axis = 0; axis < AXES; axis++) begin
            marginal[axis] = (c10_error[axis] > half_step) || (c10_error[axis] < -half_step);
        end
        quality_valid = c10_valid;
        quality_marginal = marginal[0] || marginal[1];
    end

    // C11 UPDATE CONTROL
    logic       c11_update;
    logic       c11_gen;
    logic       c11_sign_i;
    logic       c11_sign_q;
    logic [3:0] c11_mu;

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            c11_update <= 1'b0;
            c11_gen <= 1'b0;
            c11_sign_i <= 1'b0;
            c11_sign_q <= 1'b0;
            c11_mu <= '0;
        end else begin
            c11_update <= c10_valid && c10_adapt;
            c11_gen <= c10_gen;
            c11_sign_i <= c10_error_i[ERROR_WIDTH-1];
            c11_sign_q <= c10_error_q[ERROR_WIDTH-1];
            c11_mu <= c10_mu;
        end
    end

    // C12 BROADCAST
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            c12_update <= 1'b0;
            c12_gen <= 1'b0;
            c12_sign_i <= 1'b0;
            c12_sign_q <= 1'b0;
            c12_mu <= '0;
        end else begin
            c12_update <= c11_update;
            c12_gen <= c11_gen;
            c12_sign_i <= c11_sign_i;
            c12_sign_q <= c11_sign_q;
            c12_mu <= c11_mu;
        end
    end

endmodule
