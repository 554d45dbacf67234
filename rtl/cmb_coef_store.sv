// Coefficient banks, frame parameters, and the write-back, prefetch and swap of tap sets.
module cmb_coef_store #(
    parameter int TAPS = 2
) (
    input  logic               clk,
    input  logic               clk_step,
    input  logic               clk_acc,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               step,
    input  logic               head_frame_start,
    input  logic [3:0]         head_profile,
    input  logic [3:0]         query_profile,
    input  logic               next_valid,
    input  logic [3:0]         next_profile,
    input  logic [3:0]         pending_profile,
    input  logic [TAPS*32-1:0] taps0,
    input  logic [TAPS*32-1:0] taps1,
    input  logic               quality_valid,
    input  logic               quality_marginal,
    input  logic [111:0]       cfg_profiles,
    input  logic               cfg_adapt,
    input  logic [15:0]        cfg_good_limit,
    input  logic               bank_request,
    input  logic [11:0]        bank_address,
    input  logic               bank_write,
    input  logic [31:0]        bank_write_data,
    output logic               swap,
    output logic               swap_keep,
    output logic               gen_current,
    output logic [TAPS*32-1:0] shadow0,
    output logic [TAPS*32-1:0] shadow1,
    output logic               x_valid,
    output logic               x_gen,
    output logic               x_frame_start,
    output logic [3:0]         x_profile,
    output logic [2:0]         x_constellation,
    output logic [3:0]         x_mu,
    output logic               x_adapt,
    output logic               start_ready,
    output logic               bank_ack,
    output logic [31:0]        bank_read_data,
    output logic               acc_clock_enable
);

    localparam int WORDS = 2 * TAPS;

    typedef enum logic [1:0] {
        SELECT_NONE,
        SELECT_VALID,
        SELECT_CONVERGED,
        SELECT_LAST_GOOD
    } select_t;

    // Read pipeline tag: issue, macro access, read register, then the shadow load
    typedef struct packed {
        logic       load;                   // read data goes to a shadow word
        logic       last_good;              // read from the last-good bank
        logic       branch;
        logic [1:0] tap;
        logic       done;                   // fetch complete at this landing
        logic       keep;                   // neither bank valid: taps are kept
    } fetch_tag_t;

    // Frame parameters and the end set
    logic               frame_clk;
    logic               profile_valid;      // a current profile exists
    logic [TAPS*32-1:0] end_set0;
    logic [TAPS*32-1:0] end_set1;

    // Error window of the ended frame
    logic [16:0] error_count;
    logic [16:0] error_next;
    logic        frame_good;

    // Valid bits and write-back jobs
    logic [15:0] converged_valid;
    logic [15:0] last_good_valid;
    logic        writeback_converged;
    logic        writeback_last_good;
    logic        writeback_busy;
    logic [3:0]  writeback_profile;
    logic        writeback_converged_valid;

    // Word counter shared by write-back and prefetch
    logic       word_branch;
    logic [1:0] word_tap;
    logic       word_last;
    logic [31:0] end_word;

    // Prefetch
    logic [3:0]  target_profile;
    logic        fetch_live;
    logic [3:0]  fetch_profile;
    logic        fetch_busy;
    logic        fetch_last_good;
    logic        need_fetch;
    logic        start_fetch;
    logic        target_converged;
    logic        target_last_good;
    fetch_tag_t  tag_issue;
    fetch_tag_t  tag_access;
    fetch_tag_t  tag_read;
    logic        shadow_ready;
    logic [31:0] shadow_data;

    // APB core access
    logic        apb_active;
    logic        apb_armed;
    logic        apb_hazard;                // armed access is a write to a bank or VALID
    logic [1:0]  apb_flight;
    select_t     apb_select;
    select_t     apb_target;
    logic        apb_invalidate;

    // Bank port
    logic        frame_step;
    logic        issue_writeback;
    logic        issue_read;
    logic        issue_apb;
    logic        kill;
    logic        port_converged;
    logic        port_last_good;
    logic        port_write;
    logic [7:0]  port_address;
    logic [31:0] port_data;
    logic        mem_converged;
    logic        mem_last_good;
    logic        mem_write;
    logic [7:0]  mem_address;
    logic [31:0] mem_data;
    logic [31:0] converged_read;
    logic [31:0] last_good_read;

    // SWAP DECISION
    assign swap = head_frame_start & (~profile_valid | (head_profile != x_profile));
    assign x_gen = gen_current;

    // FRAME REGISTERS
    cmb_clock_gate u_frame_gate (
        .clk         (clk_step),
        .enable      (head_frame_start),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_valid <= 1'b0;
            x_profile <= '0;
            x_constellation <= '0;
            x_mu <= '0;
            x_adapt <= 1'b0;
            end_set0 <= '0;
            end_set1 <= '0;
        end else begin
            profile_valid <= 1'b1;
            x_profile <= head_profile;
            x_constellation <= cfg_profiles[7*head_profile +: 3];
            x_mu <= cfg_profiles[7*head_profile+3 +: 4];
            x_adapt <= cfg_adapt;
            end_set0 <= taps0;
            end_set1 <= taps1;
        end
    end

    // STEP REGISTERS
    assign error_next = (&error_count) ? error_count : error_count + 17'(quality_valid & quality_marginal);
    assign frame_good = error_next <= {1'b0, cfg_good_limit};

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
            x_frame_start <= 1'b0;
            gen_current <= 1'b0;
            error_count <= '0;
        end else begin
            x_valid <= 1'b1;
            x_frame_start <= head_frame_start;
            gen_current <= gen_current ^ swap;
            error_count <= head_frame_start ? '0 : error_next;
        end
    end

    // PORT ARBITRATION
    // Write-back goes first, then APB, then prefetch, one access a cycle.
    assign frame_step = step & head_frame_start;
    assign writeback_busy = writeback_converged | writeback_last_good;
    assign target_profile = next_valid ? next_profile : pending_profile;
    assign need_fetch = ~fetch_live | (fetch_profile != target_profile);
    // APB goes ahead of the prefetch, whose target can change every cycle while no marker is written. It
    // is never served at a frame-start edge, so each access falls clearly before or after that frame start.
    assign issue_apb = apb_armed & bank_request & ~frame_step & ~writeback_busy;
    assign start_fetch = need_fetch & ~writeback_busy & ~frame_step & ~issue_apb;
    assign issue_writeback = writeback_busy;
    assign issue_read = fetch_busy & ~start_fetch & ~issue_apb;
    assign apb_invalidate = issue_apb & apb_hazard;
    assign kill = frame_step | start_fetch | apb_invalidate;
    assign word_last = word_branch & (word_tap == 2'(TAPS - 1));
    assign target_converged = converged_valid[target_profile];
    assign target_last_good = last_good_valid[target_profile];

    always_comb begin
        apb_target = SELECT_NONE;
        if (bank_address[11:2] == 10'h043) begin
            apb_target = SELECT_VALID;
        end
        if (bank_address[11:10] == 2'b01) begin
            apb_target = SELECT_CONVERGED;
        end
        if (bank_address[11:10] == 2'b10) begin
            apb_target = SELECT_LAST_GOOD;
        end
    end

    always_comb begin
        logic [TAPS*32-1:0] end_set;

        end_set = word_branch ? end_set1 : end_set0;
        end_word = end_set[32*word_tap +: 32];
    end

    always_comb begin
        port_converged = 1'b0;
        port_last_good = 1'b0;
        port_write = 1'b0;
        port_address = {writeback_profile, 1'b0, word_branch, word_tap};
        port_data = end_word;
        if (issue_writeback) begin
            port_converged = writeback_converged;
            port_last_good = ~writeback_converged;
            port_write = 1'b1;
        end else if (issue_read) begin
            port_converged = ~fetch_last_good;
            port_last_good = fetch_last_good;
            port_address = {fetch_profile, 1'b0, word_branch, word_tap};
        end else if (issue_apb) begin
            port_converged = apb_target == SELECT_CONVERGED;
            port_last_good = apb_target == SELECT_LAST_GOOD;
            port_write = bank_write;
            port_address = bank_address[9:2];
            port_data = bank_write_data;
        end
    end

    // BANK INPUT REGISTERS
    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            mem_converged <= 1'b0;
            mem_last_good <= 1'b0;
            mem_write <= 1'b0;
            mem_address <= '0;
            mem_data <= '0;
        end else begin
            mem_converged <= port_converged;
            mem_last_good <= port_last_good;
            mem_write <= port_write;
            mem_address <= port_address;
            mem_data <= port_data;
        end
    end

    cmb_sram_1p_256x32 u_converged (
        .clk        (clk_acc),
        .enable     (mem_converged),
        .write      (mem_write),
        .address    (mem_address),
        .write_data (mem_data),
        .read_data  (converged_read)
    );

    cmb_sram_1p_256x32 u_last_good (
        .clk        (clk_acc),
        .enable     (mem_last_good),
        .write      (mem_write),
        .address    (mem_address),
        .write_data (mem_data),
        .read_data  (last_good_read)
    );

    // WRITE-BACK AND VALID BITS
    // A frame start queues the end set for last-good (a good frame) and converged (a swap).
    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            writeback_converged <= 1'b0;
            writeback_last_good <= 1'b0;
            writeback_profile <= '0;
            writeback_converged_valid <= 1'b0;
            converged_valid <= '0;
            last_good_valid <= '0;
            word_branch <= 1'b0;
            word_tap <= '0;
        end else begin
            if (issue_writeback | issue_read) begin
                word_branch <= word_branch ^ (word_tap == 2'(TAPS - 1));
                word_tap <= (word_tap == 2'(TAPS - 1)) ? '0 : word_tap + 2'd1;
            end
            if (issue_writeback & word_last) begin
                if (writeback_converged) begin
                    writeback_converged <= 1'b0;
                    converged_valid[writeback_profile] <= writeback_converged_valid;
                end else begin
                    writeback_last_good <= 1'b0;
                    last_good_valid[writeback_profile] <= 1'b1;
                end
            end
            if (issue_apb & bank_write & (apb_target == SELECT_VALID)) begin
                converged_valid <= bank_write_data[15:0];
                last_good_valid <= bank_write_data[31:16];
            end
            if (frame_step | start_fetch) begin
                word_branch <= 1'b0;
                word_tap <= '0;
            end
            if (frame_step) begin
                writeback_converged <= profile_valid & swap;
                writeback_last_good <= profile_valid & frame_good;
                writeback_profile <= x_profile;
                writeback_converged_valid <= frame_good;
            end
        end
    end

    // PREFETCH
    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            fetch_live <= 1'b0;
            fetch_profile <= '0;
            fetch_busy <= 1'b0;
            fetch_last_good <= 1'b0;
            tag_issue <= '0;
            tag_access <= '0;
            tag_read <= '0;
            shadow_ready <= 1'b0;
            swap_keep <= 1'b0;
        end else begin
            tag_issue <= '0;
            tag_access <= tag_issue;
            tag_read <= tag_access;
            if (tag_read.done) begin
                shadow_ready <= 1'b1;
                swap_keep <= tag_read.keep;
            end
            if (issue_read) begin
                tag_issue.load <= 1'b1;
                tag_issue.last_good <= fetch_last_good;
                tag_issue.branch <= word_branch;
                tag_issue.tap <= word_tap;
                tag_issue.done <= word_last;
                if (word_last) begin
                    fetch_busy <= 1'b0;
                end
            end
            if (kill) begin
                tag_issue <= '0;
                tag_access <= '0;
                tag_read <= '0;
                shadow_ready <= 1'b0;
            end
            if (frame_step | apb_invalidate) begin
                fetch_live <= 1'b0;
                fetch_busy <= 1'b0;
            end
            if (start_fetch) begin
                fetch_live <= 1'b1;
                fetch_profile <= target_profile;
                fetch_last_good <= ~target_converged;
                fetch_busy <= target_converged | target_last_good;
                tag_issue.done <= ~target_converged & ~target_last_good;
                tag_issue.keep <= ~target_converged & ~target_last_good;
            end
        end
    end

    // SHADOW SETS
    assign shadow_data = tag_read.last_good ? last_good_read : converged_read;

    for (genvar w = 0; w < WORDS; w++) begin : g_shadow
        localparam logic BRANCH = 1'(w / TAPS);
        localparam logic [1:0] TAP = 2'(w % TAPS);

        logic word_clk;
        logic [31:0] word;

        cmb_clock_gate u_word_gate (
            .clk         (clk_acc),
            .enable      (tag_read.load & (tag_read.branch == BRANCH) & (tag_read.tap == TAP)),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= shadow_data;
            end
        end

        if (BRANCH) begin : g_branch1
            assign shadow1[32*TAP +: 32] = word;
        end else begin : g_branch0
            assign shadow0[32*TAP +: 32] = word;
        end
    end

    // APB CORE ACCESS
    // An access is armed a cycle before it can be served, and start_ready drops while a write
    // to a bank or VALID is armed. A swap that step has already committed therefore comes before
    // the write, and any later one waits for the fetch that follows it.
    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            apb_active <= 1'b0;
            apb_armed <= 1'b0;
            apb_hazard <= 1'b0;
            apb_flight <= '0;
            apb_select <= SELECT_NONE;
            bank_ack <= 1'b0;
        end else begin
            apb_flight <= {apb_flight[0], 1'b0};
            bank_ack <= apb_flight[1];
            if (~apb_active & bank_request) begin
                apb_active <= 1'b1;
                apb_armed <= 1'b1;
                apb_hazard <= bank_write & (apb_target != SELECT_NONE);
            end
            if (apb_active & ~bank_request & ~(|apb_flight)) begin
                apb_active <= 1'b0;
            end
            if (apb_armed & ~bank_request) begin
                apb_armed <= 1'b0;
            end
            if (issue_apb) begin
                apb_armed <= 1'b0;
                apb_select <= apb_target;
                if ((apb_target == SELECT_CONVERGED) | (apb_target == SELECT_LAST_GOOD)) begin
                    apb_flight[0] <= 1'b1;
                end else begin
                    bank_ack <= 1'b1;
                end
            end
        end
    end

    always_comb begin
        case (apb_select)
            SELECT_VALID: bank_read_data = {last_good_valid, converged_valid};
            SELECT_CONVERGED: bank_read_data = converged_read;
            SELECT_LAST_GOOD: bank_read_data = last_good_read;
            default: bank_read_data = '0;
        endcase
    end

    // START CONDITION
    assign start_ready = ~writeback_busy & ((profile_valid & (query_profile == x_profile)) |
                         (shadow_ready & (fetch_profile == query_profile) & ~(apb_armed & apb_hazard)));

    assign acc_clock_enable = writeback_busy | need_fetch | fetch_busy | tag_issue.done | tag_issue.load |
                              tag_access.done | tag_access.load | tag_read.done | tag_read.load |
                              apb_active;

endmodule
