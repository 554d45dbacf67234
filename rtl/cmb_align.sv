// Frame binding, marker pairing and the global step of the two skew FIFOs.
module cmb_align (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sb_valid,
    input  logic [3:0]  sb_profile,

    input  logic        accept0,
    input  logic        accept_marker0,
    output logic [6:0]  write_tag0,
    input  logic        accept1,
    input  logic        accept_marker1,
    output logic [6:0]  write_tag1,

    input  logic        fifo0_head_valid,
    input  logic [31:0] fifo0_head_word,
    input  logic        fifo0_next_valid,
    input  logic [7:0]  fifo0_next_tag,
    input  logic        fifo1_head_valid,
    input  logic [31:0] fifo1_head_word,
    input  logic        fifo1_next_valid,
    input  logic [7:0]  fifo1_next_tag,
    output logic        discard0,
    output logic        discard1,

    input  logic        room,
    input  logic        start_ready,
    input  logic        configured,
    output logic [3:0]  query_profile,

    output logic        step,
    output logic [23:0] head_sym0,
    output logic [23:0] head_sym1,
    output logic        head_frame_start,
    output logic [3:0]  head_profile,
    output logic        next_valid,
    output logic [3:0]  next_profile,
    output logic [3:0]  pending_profile,
    output logic        skew_event,
    output logic        slip_event,
    output logic        frame_event
);

    localparam int WINDOW = 200;

    // SIDEBAND

    // Two stages before the pending register, so a word binds markers accepted two cycles later
    logic       sideband_valid [2];
    logic [3:0] sideband_profile [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sideband_valid[0]   <= 1'b0;
            sideband_valid[1]   <= 1'b0;
            sideband_profile[0] <= '0;
            sideband_profile[1] <= '0;
            pending_profile     <= '0;
        end else begin
            sideband_valid[0]   <= sb_valid;
            sideband_valid[1]   <= sideband_valid[0];
            sideband_profile[0] <= sb_profile;
            sideband_profile[1] <= sideband_profile[0];
            if (sideband_valid[1]) begin
                pending_profile <= sideband_profile[1];
            end
        end
    end

    // WRITE-SIDE BINDING

    // At most one marker is open at a time, and it always carries the newest frame number
    logic       open;
    logic       open_branch;
    logic [3:0] open_profile;
    logic [7:0] open_count;
    logic [2:0] last_frame;

    logic       open_mid;
    logic       open_branch_mid;
    logic [3:0] open_profile_mid;
    logic [7:0] open_count_mid;
    logic [2:0] last_frame_mid;
    logic       skew_mid;
    logic       new_mid;

    logic [7:0] paired;                    // frames whose second marker has been written
    logic [7:0] paired_mid;
    logic [7:0] paired_end;

    logic       open_end;
    logic       open_branch_end;
    logic [3:0] open_profile_end;
    logic [7:0] open_count_end;
    logic [2:0] last_frame_end;
    logic       skew_end;
    logic       new_end;

    // branch 0
    always_comb begin
        open_mid         = open;
        open_branch_mid  = open_branch;
        open_profile_mid = open_profile;
        open_count_mid   = open_count;
        last_frame_mid   = last_frame;
        paired_mid       = paired;
        skew_mid         = 1'b0;
        new_mid          = 1'b0;
        if (open && open_branch) begin
            write_tag0 = {last_frame, open_profile};
        end else begin
            write_tag0 = {last_frame + 3'd1, pending_profile};
        end
        if (accept_marker0) begin
            if (open && open_branch) begin
                open_mid               = 1'b0;
                paired_mid[last_frame] = 1'b1;
            end else begin
                open_mid                      = 1'b1;
                open_branch_mid               = 1'b0;
                open_profile_mid              = pending_profile;
                open_count_mid                = '0;
                last_frame_mid                = last_frame + 3'd1;
                paired_mid[last_frame + 3'd1] = 1'b0;
                new_mid                       = 1'b1;
            end
        end else if (accept0 && open && !open_branch) begin
            if (open_count == 8'(WINDOW)) begin
                open_mid = 1'b0;
                skew_mid = 1'b1;
            end else begin
                open_count_mid = open_count + 8'd1;
            end
        end
    end

    // branch 1, after branch 0
    always_comb begin
        open_end         = open_mid;
        open_branch_end  = open_branch_mid;
        open_profile_end = open_profile_mid;
        open_count_end   = open_count_mid;
        last_frame_end   = last_frame_mid;
        paired_end       = paired_mid;
        skew_end         = skew_mid;
        new_end          = new_mid;
        if (open_mid && !open_branch_mid) begin
            write_tag1 = {last_frame_mid, open_profile_mid};
        end else begin
            write_tag1 = {last_frame_mid + 3'd1, pending_profile};
        end
        if (accept_marker1) begin
            if (open_mid && !open_branch_mid) begin
                open_end                   = 1'b0;
                paired_end[last_frame_mid] = 1'b1;
            end else begin
                open_end                          = 1'b1;
                open_branch_end                   = 1'b1;
                open_profile_end                  = pending_profile;
                open_count_end                    = '0;
                last_frame_end                    = last_frame_mid + 3'd1;
                paired_end[last_frame_mid + 3'd1] = 1'b0;
                new_end                           = 1'b1;
            end
        end else if (accept1 && open_mid && open_branch_mid) begin
            if (open_count_mid == 8'(WINDOW)) begin
                open_end = 1'b0;
                skew_end = 1'b1;
            end else begin
                open_count_end = open_count_mid + 8'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open         <= 1'b0;
            open_branch  <= 1'b0;
            open_profile <= '0;
            open_count   <= '0;
            last_frame   <= '0;
            paired       <= '0;
            skew_event   <= 1'b0;
        end else begin
            open         <= open_end;
            open_branch  <= open_branch_end;
            open_profile <= open_profile_end;
            open_count   <= open_count_end;
            last_frame   <= last_frame_end;
            paired       <= paired_end;
            skew_event   <= skew_end;
        end
    end

    // NEXT FRAME FOR THE PREFETCH

    logic [2:0] next_frame;
    logic       frame_start_now;

    assign frame_start_now = step & fifo0_head_word[24];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid   <= 1'b0;
            next_frame   <= '0;
            next_profile <= '0;
        end else if (new_end) begin
            next_valid   <= 1'b1;
            next_frame   <= last_frame_end;
            next_profile <= pending_profile;
        end else if (frame_start_now && fifo0_head_word[31:29] == next_frame) begin
            next_valid   <= 1'b0;
        end
    end

    // READ-SIDE PAIRING

    // Heads as they will stand in the next cycle, after this cycle's pops
    logic       taken0;
    logic       taken1;
    logic       ahead_valid0;
    logic       ahead_valid1;
    logic [7:0] ahead_tag0;                // {frame, profile, marker}
    logic [7:0] ahead_tag1;

    assign taken0       = step | discard0;
    assign taken1       = step | discard1;
    assign ahead_valid0 = taken0 ? fifo0_next_valid : fifo0_head_valid;
    assign ahead_valid1 = taken1 ? fifo1_next_valid : fifo1_head_valid;
    assign ahead_tag0   = taken0 ? fifo0_next_tag : fifo0_head_word[31:24];
    assign ahead_tag1   = taken1 ? fifo1_next_tag : fifo1_head_word[31:24];

    assign query_profile = ahead_tag0[4:1];

    logic       in_frame;
    logic       both;
    logic       markers;
    logic       same_frame;
    logic       older0;
    logic [2:0] frame_distance;
    logic       may_step;
    logic       live0;
    logic       live1;

    logic       in_frame_next;
    logic       step_next;
    logic       discard0_next;
    logic       discard1_next;
    logic       slip_next;

    assign both           = ahead_valid0 & ahead_valid1;
    assign markers        = ahead_tag0[0] & ahead_tag1[0];
    assign same_frame     = ahead_tag0[7:5] == ahead_tag1[7:5];
    assign frame_distance = ahead_tag1[7:5] - ahead_tag0[7:5];
    assign older0         = (frame_distance != 3'd0) & !frame_distance[2];
    assign may_step       = room & configured;

    // A marker whose frame expired unpaired can never pair, so it is dropped at once. Left waiting,
    // its FIFO fills and stalls its stream while the other branch discards, and the branches drift
    // apart by more than the window for good.
    assign live0 = paired[ahead_tag0[7:5]] | (open & (last_frame == ahead_tag0[7:5]));
    assign live1 = paired[ahead_tag1[7:5]] | (open & (last_frame == ahead_tag1[7:5]));

    always_comb begin
        in_frame_next = in_frame;
        step_next     = 1'b0;
        discard0_next = 1'b0;
        discard1_next = 1'b0;
        slip_next     = 1'b0;
        if (!in_frame) begin
            discard0_next = ahead_valid0 & !(ahead_tag0[0] & live0);
            discard1_next = ahead_valid1 & !(ahead_tag1[0] & live1);
            if (both && markers && live0 && live1) begin
                if (!same_frame) begin
                    discard0_next = older0;
                    discard1_next = !older0;
                end else if (may_step && start_ready) begin
                    step_next     = 1'b1;
                    in_frame_next = 1'b1;
                end
            end
        end else if (both) begin
            if (!ahead_tag0[0] && !ahead_tag1[0]) begin
                step_next = may_step;
            end else if (markers && same_frame) begin
                step_next = may_step & start_ready;
            end else begin
                in_frame_next = 1'b0;
                slip_next     = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame   <= 1'b0;
            step       <= 1'b0;
            discard0   <= 1'b0;
            discard1   <= 1'b0;
            slip_event <= 1'b0;
        end else begin
            in_frame   <= in_frame_next;
            step       <= step_next;
            discard0   <= discard0_next;
            discard1   <= discard1_next;
            slip_event <= slip_next;
        end
    end

    // HEAD SYMBOL

    assign head_sym0        = fifo0_head_word[23:0];
    assign head_sym1        = fifo1_head_word[23:0];
    assign head_frame_start = fifo0_head_word[24];
    assign head_profile     = fifo0_head_word[28:25];
    assign frame_event      = frame_start_now;

endmodule
