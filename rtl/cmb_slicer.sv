// Nearest level of each of the four level residues on both axes of the combined symbol.
module cmb_slicer (
    input  logic            clk_step,
    input  logic            rst_n,
    input  logic [11:0]     y_i,
    input  logic [11:0]     y_q,
    input  logic            c0_valid,
    input  logic            c0_frame_start,
    input  logic [3:0]      c0_profile,
    input  logic [2:0]      c0_constellation,
    output logic            c1_valid,
    output logic            c1_frame_start,
    output logic [3:0]      c1_profile,
    output logic [2:0]      c1_constellation,
    output logic [3:0][4:0] c1_distance_i,   // q of each residue, in half steps
    output logic [3:0][4:0] c1_distance_q,
    output logic [3:0][1:0] c1_block_i,      // level index div 4 of each residue
    output logic [3:0][1:0] c1_block_q
);

    localparam int AXES = 2;
    localparam int RESIDUES = 4;
    localparam logic signed [7:0] DISTANCE_LIMIT = 8'sd15;

    // CONSTELLATION GRID
    logic [4:0] levels [AXES];   // N of each axis
    logic [3:0] step_shift;      // sh, S = 2^sh

    always_comb begin
        case (c0_constellation)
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

    // SLICERS
    // Everything is done in units of S/2. Both the level offsets and the grid values are
    // multiples of S/2, so floor(y / (S/2)) carries all the information the slicer needs.
    logic signed [11:0] sample [AXES];
    logic signed [6:0]  coarse [AXES];
    logic signed [7:0]  offset [AXES][RESIDUES];     // floor((y + (N + 3 - 2r) S) / (S/2))
    logic        [1:0]  block [AXES][RESIDUES];
    logic signed [7:0]  distance_raw [AXES][RESIDUES];
    logic        [4:0]  distance [AXES][RESIDUES];
    logic        [1:0]  block_limit [AXES];          // N/4 - 1

    always_comb begin
        sample[0] = y_i;
        sample[1] = y_q;

        for (int axis = 0; axis < AXES; axis++) begin
            case (step_shift)
                4'd8: coarse[axis] = 7'(sample[axis] >>> 7);
                4'd7: coarse[axis] = 7'(sample[axis] >>> 6);
                default: coarse[axis] = 7'(sample[axis] >>> 5);
            endcase
            block_limit[axis] = 2'(levels[axis][4:2] - 3'd1);

            for (int r = 0; r < RESIDUES; r++) begin
                offset[axis][r] = 8'(coarse[axis]) + 8'({levels[axis], 1'b0}) + 8'(6 - 4 * r);

                if (offset[axis][r] < 0) begin
                    block[axis][r] = 2'd0;
                end else if (offset[axis][r][6:4] > {1'b0, block_limit[axis]}) begin
                    block[axis][r] = block_limit[axis];
                end else begin
                    block[axis][r] = offset[axis][r][5:4];
                end

                distance_raw[axis][r] = offset[axis][r] - 8'sd8 - 8'({block[axis][r], 4'b0000});

                if (distance_raw[axis][r] > DISTANCE_LIMIT) begin
                    distance[axis][r] = DISTANCE_LIMIT[4:0];
                end else if (distance_raw[axis][r] < -DISTANCE_LIMIT) begin
                    distance[axis][r] = 5'(-DISTANCE_LIMIT);
                end else begin
                    distance[axis][r] = distance_raw[axis][r][4:0];
                end
            end
        end
    end

    // C1 REGISTERS
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            c1_valid <= 1'b0;
            c1_frame_start <= 1'b0;
            c1_profile <= '0;
            c1_constellation <= '0;
            c1_distance_i <= '0;
            c1_distance_q <= '0;
            c1_block_i <= '0;
            c1_block_q <= '0;
        end else begin
            c1_valid <= c0_valid;
            c1_frame_start <= c0_frame_start;
            c1_profile <= c0_profile;
            c1_constellation <= c0_constellation;
            for (int r = 0; r < RESIDUES; r++) begin
                c1_distance_i[r] <= distance[0][r];
                c1_distance_q[r] <= distance[1][r];
                c1_block_i[r] <= block[0][r];
                c1_block_q[r] <= block[1][r];
            end
        end
    end

endmodule
