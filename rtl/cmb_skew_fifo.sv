// Differential-delay FIFO of one receive branch.
module cmb_skew_fifo (
    input  logic        clk,
    input  logic        clk_wr,            // clk gated by accept
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        configured,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic        accept,            // the pin registers hold an accepted word
    output logic        accept_marker,
    input  logic [6:0]  write_tag,         // {frame, profile} bound to that word

    input  logic        pop,
    input  logic        discard,
    output logic        head_valid,
    output logic [31:0] head_word,
    output logic        next_valid,
    output logic [7:0]  next_tag           // {frame, profile, marker} behind the head
);

    // SRAM words plus the four prefetch registers
    localparam int CAPACITY = 260;

    // PIN REGISTERS

    logic        tready;
    logic [23:0] pin_symbol;               // {Q, I}
    logic        pin_marker;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept     <= 1'b0;
            pin_marker <= 1'b0;
            pin_symbol <= '0;
        end else begin
            accept     <= s_axis_tvalid & tready;
            pin_marker <= s_axis_tuser;
            pin_symbol <= {s_axis_tdata[27:16], s_axis_tdata[11:0]};
        end
    end

    assign accept_marker = accept & pin_marker;
    assign s_axis_tready = tready;

    // WRITE SIDE

    logic [8:0] write_pointer;

    always_ff @(posedge clk_wr or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    // OCCUPANCY AND TREADY

    logic       taken;
    logic [8:0] used;
    logic [8:0] used_next;

    assign taken     = pop | discard;
    assign used_next = used + {8'd0, accept} - {8'd0, taken};

    // A word may still arrive in this cycle while tready is high, so it is counted before it shows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used   <= '0;
            tready <= 1'b0;
        end else begin
            used   <= used_next;
            tready <= configured & (used_next + {8'd0, tready} < 9'(CAPACITY));
        end
    end

    // READ ISSUE

    logic       clk_rd;
    logic [8:0] read_pointer;
    logic       read_stage1;               // macro reads this cycle's address at the edge
    logic       read_stage2;               // read data register holds a word
    logic [3:0] filled;                    // prefetch entries in use, thermometer
    logic [2:0] held;                      // words past the SRAM after this cycle's pop
    logic       issue;
    logic       read_clock_enable;

    assign held      = {2'd0, filled[0]} + {2'd0, filled[1]} + {2'd0, filled[2]} + {2'd0, filled[3]}
                     + {2'd0, read_stage1} + {2'd0, read_stage2} - {2'd0, taken};
    assign issue     = (write_pointer != read_pointer) & (held < 3'd4);

    assign read_clock_enable = issue | read_stage1 | read_stage2 | taken;

    cmb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_rd)
    );

    always_ff @(posedge clk_rd or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_stage1  <= 1'b0;
            read_stage2  <= 1'b0;
        end else begin
            if (issue) begin
                read_pointer <= read_pointer + 9'd1;
            end
            read_stage1 <= issue;
            read_stage2 <= read_stage1;
        end
    end

    // SRAM

    logic [31:0] read_data;

    cmb_sram_2p_256x32 u_sram (
        .write_clk     (clk_wr),
        .write_enable  (accept),
        .write_address (write_pointer[7:0]),
        .write_data    ({write_tag, pin_marker, pin_symbol}),
        .read_clk      (clk_rd),
        .read_enable   (issue),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_data)
    );

    // PREFETCH QUEUE

    // Entry 0 is the head. Entries shift down on a pop, and the arriving word fills the first free one.
    logic [31:0] entry [4];
    logic [3:0]  shifted;

    assign shifted = taken ? {1'b0, filled[3:1]} : filled;

    always_ff @(posedge clk_rd or negedge rst_n) begin
        if (!rst_n) begin
            filled <= '0;
        end else if (read_stage2) begin
            filled <= {shifted[2:0], 1'b1};
        end else begin
            filled <= shifted;
        end
    end

    always_ff @(posedge clk_rd or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                entry[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 3; i++) begin
                if (taken && filled[i+1]) begin
                    entry[i] <= entry[i+1];
                end else if (!taken && filled[i]) begin
                    entry[i] <= entry[i];
                end else begin
                    entry[i] <= read_data;
                end
            end
            if (!taken && filled[3]) begin
                entry[3] <= entry[3];
            end else begin
                entry[3] <= read_data;
            end
        end
    end

    assign head_valid = filled[0];
    assign head_word  = entry[0];
    assign next_valid = filled[1];
    assign next_tag   = entry[1][31:24];

endmodule
