// Diversity combiner and trellis decoder of two receive branches.
module gakyid_cmb #(
    parameter int TAPS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    input  logic [31:0] s0_axis_tdata,
    input  logic        s0_axis_tuser,
    input  logic        s0_axis_tvalid,
    output logic        s0_axis_tready,
    input  logic [31:0] s1_axis_tdata,
    input  logic        s1_axis_tuser,
    input  logic        s1_axis_tvalid,
    output logic        s1_axis_tready,

    input  logic        sb_valid,
    input  logic [3:0]  sb_profile,

    output logic [15:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // RESETS

    logic core_reset_n;
    logic apb_reset_n;
    logic core_reset_n_pclk;
    logic apb_reset_n_clk;

    cmb_reset_sync u_reset_core (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_reset_n)
    );

    cmb_reset_sync u_reset_apb (
        .clk         (pclk),
        .async_rst_n (presetn),
        .test_mode   (test_mode),
        .rst_n       (apb_reset_n)
    );

    cmb_reset_sync u_reset_core_pclk (
        .clk         (pclk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_reset_n_pclk)
    );

    cmb_reset_sync u_reset_apb_clk (
        .clk         (clk),
        .async_rst_n (presetn),
        .test_mode   (test_mode),
        .rst_n       (apb_reset_n_clk)
    );

    // The other domain's reset reaches the crossing logic only through a flop of the receiving clock, so
    // no register that it does not clear sees it change between two of its own clock edges
    logic core_reset_n_pclk_retimed;
    logic apb_reset_n_clk_retimed;
    logic apb_reset_n_retimed;

    cmb_reset_retime u_reset_core_pclk_retime (
        .clk         (pclk),
        .rst_n       (apb_reset_n),
        .reset_in_n  (core_reset_n_pclk),
        .reset_out_n (core_reset_n_pclk_retimed)
    );

    cmb_reset_retime u_reset_apb_clk_retime (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .reset_in_n  (apb_reset_n_clk),
        .reset_out_n (apb_reset_n_clk_retimed)
    );

    // The configuration registers clear on the second pclk edge after presetn, when the core can no
    // longer be capturing them
    cmb_reset_retime u_reset_apb_retime (
        .clk         (pclk),
        .rst_n       (1'b1),
        .reset_in_n  (apb_reset_n),
        .reset_out_n (apb_reset_n_retimed)
    );

    // ROOT CLOCK GATES

    logic clk_step;
    logic clk_wr0;
    logic clk_wr1;
    logic clk_out;
    logic clk_acc;
    logic clk_cfg;
    logic pclk_apb;

    logic step;
    logic accept0;
    logic accept1;
    logic out_clock_enable;
    logic access_active;
    logic acc_clock_enable;
    logic cfg_clock_enable;
    logic psel_registered;

    cmb_clock_gate u_gate_step (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (clk_step)
    );

    cmb_clock_gate u_gate_wr0 (
        .clk         (clk),
        .enable      (accept0),
        .test_enable (scan_en),
        .gated_clk   (clk_wr0)
    );

    cmb_clock_gate u_gate_wr1 (
        .clk         (clk),
        .enable      (accept1),
        .test_enable (scan_en),
        .gated_clk   (clk_wr1)
    );

    cmb_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (out_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
    );

    cmb_clock_gate u_gate_acc (
        .clk         (clk),
        .enable      (step | access_active | acc_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_acc)
    );

    cmb_clock_gate u_gate_cfg (
        .clk         (clk),
        .enable      (cfg_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_cfg)
    );

    cmb_clock_gate u_gate_apb (
        .clk         (pclk),
        .enable      (psel_registered | ~apb_reset_n_retimed),
        .test_enable (scan_en),
        .gated_clk   (pclk_apb)
    );

    // SKEW FIFOS AND ALIGNMENT

    logic        configured;
    logic        accept_marker0;
    logic        accept_marker1;
    logic [6:0]  write_tag0;
    logic [6:0]  write_tag1;
    logic        discard0;
    logic        discard1;
    logic        fifo0_head_valid;
    logic [31:0] fifo0_head_word;
    logic        fifo0_next_valid;
    logic [7:0]  fifo0_next_tag;
    logic        fifo1_head_valid;
    logic [31:0] fifo1_head_word;
    logic        fifo1_next_valid;
    logic [7:0]  fifo1_next_tag;

    cmb_skew_fifo u_fifo0 (
        .clk           (clk),
        .clk_wr        (clk_wr0),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .configured    (configured),
        .s_axis_tdata  (s0_axis_tdata),
        .s_axis_tuser  (s0_axis_tuser),
        .s_axis_tvalid (s0_axis_tvalid),
        .s_axis_tready (s0_axis_tready),
        .accept        (accept0),
        .accept_marker (accept_marker0),
        .write_tag     (write_tag0),
        .pop           (step),
        .discard       (discard0),
        .head_valid    (fifo0_head_valid),
        .head_word     (fifo0_head_word),
        .next_valid    (fifo0_next_valid),
        .next_tag      (fifo0_next_tag)
    );

    cmb_skew_fifo u_fifo1 (
        .clk           (clk),
        .clk_wr        (clk_wr1),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .configured    (configured),
        .s_axis_tdata  (s1_axis_tdata),
        .s_axis_tuser  (s1_axis_tuser),
        .s_axis_tvalid (s1_axis_tvalid),
        .s_axis_tready (s1_axis_tready),
        .accept        (accept1),
        .accept_marker (accept_marker1),
        .write_tag     (write_tag1),
        .pop           (step),
        .discard       (discard1),
        .head_valid    (fifo1_head_valid),
        .head_word     (fifo1_head_word),
        .next_valid    (fifo1_next_valid),
        .next_tag      (fifo1_next_tag)
    );

    logic        room;
    logic        start_ready;
    logic [3:0]  query_profile;
    logic [23:0] head_sym0;
    logic [23:0] head_sym1;
    logic        head_frame_start;
    logic [3:0]  head_profile;
    logic        next_valid;
    logic [3:0]  next_profile;
    logic [3:0]  pending_profile;
    logic        skew_event;
    logic        slip_event;
    logic        frame_event;

    cmb_align u_align (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .sb_valid         (sb_valid),
        .sb_profile       (sb_profile),
        .accept0          (accept0),
        .accept_marker0   (accept_marker0),
        .write_tag0       (write_tag0),
        .accept1          (accept1),
        .accept_marker1   (accept_marker1),
        .write_tag1       (write_tag1),
        .fifo0_head_valid (fifo0_head_valid),
        .fifo0_head_word  (fifo0_head_word),
        .fifo0_next_valid (fifo0_next_valid),
        .fifo0_next_tag   (fifo0_next_tag),
        .fifo1_head_valid (fifo1_head_valid),
        .fifo1_head_word  (fifo1_head_word),
        .fifo1_next_valid (fifo1_next_valid),
        .fifo1_next_tag   (fifo1_next_tag),
        .discard0         (discard0),
        .discard1         (discard1),
        .room             (room),
        .start_ready      (start_ready),
        .configured       (configured),
        .query_profile    (query_profile),
        .step             (step),
        .head_sym0        (head_sym0),
        .head_sym1        (head_sym1),
        .head_frame_start (head_frame_start),
        .head_profile     (head_profile),
        .next_valid       (next_valid),
        .next_profile     (next_profile),
        .pending_profile  (pending_profile),
        .skew_event       (skew_event),
        .slip_event       (slip_event),
        .frame_event      (frame_event)
    );

    // APB REGISTERS

    logic [111:0] cfg_profiles;
    logic         cfg_adapt;
    logic [15:0]  cfg_good_limit;
    logic         symbol_event;
    logic         bank_request;
    logic [11:0]  bank_address;
    logic         bank_write;
    logic [31:0]  bank_write_data;
    logic         bank_ack;
    logic [31:0]  bank_read_data;

    cmb_apb_regs #(
        .TAPS (TAPS)
    ) u_apb_regs (
        .pclk             (pclk),
        .pclk_apb        (pclk_apb),
        .presetn          (apb_reset_n),
        .presetn_retimed  (apb_reset_n_retimed),
        .rst_n_pclk       (core_reset_n_pclk_retimed),
        .paddr            (paddr),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .psel_registered  (psel_registered),
        .clk              (clk),
        .clk_cfg          (clk_cfg),
        .clk_acc          (clk_acc),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .presetn_clk      (apb_reset_n_clk_retimed),
        .cfg_clock_enable (cfg_clock_enable),
        .access_active    (access_active),
        .configured       (configured),
        .cfg_profiles     (cfg_profiles),
        .cfg_adapt        (cfg_adapt),
        .cfg_good_limit   (cfg_good_limit),
        .skew_event       (skew_event),
        .slip_event       (slip_event),
        .frame_event      (frame_event),
        .symbol_event     (symbol_event),
        .bank_request     (bank_request),
        .bank_address     (bank_address),
        .bank_write       (bank_write),
        .bank_write_data  (bank_write_data),
        .bank_ack         (bank_ack),
        .bank_read_data   (bank_read_data)
    );

    // COEFFICIENT BANKS

    logic                 swap;
    logic                 swap_keep;
    logic                 gen_current;
    logic [TAPS*32-1:0]   shadow0;
    logic [TAPS*32-1:0]   shadow1;
    logic [TAPS*32-1:0]   taps0;
    logic [TAPS*32-1:0]   taps1;
    logic                 x_valid;
    logic                 x_gen;
    logic                 x_frame_start;
    logic [3:0]           x_profile;
    logic [2:0]           x_constellation;
    logic [3:0]           x_mu;
    logic                 x_adapt;
    logic                 quality_valid;
    logic                 quality_marginal;

    cmb_coef_store #(
        .TAPS (TAPS)
    ) u_coef_store (
        .clk              (clk),
        .clk_step         (clk_step),
        .clk_acc          (clk_acc),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .step             (step),
        .head_frame_start (head_frame_start),
        .head_profile     (head_profile),
        .query_profile    (query_profile),
        .next_valid       (next_valid),
        .next_profile     (next_profile),
        .pending_profile  (pending_profile),
        .taps0            (taps0),
        .taps1            (taps1),
        .quality_valid    (quality_valid),
        .quality_marginal (quality_marginal),
        .cfg_profiles     (cfg_profiles),
        .cfg_adapt        (cfg_adapt),
        .cfg_good_limit   (cfg_good_limit),
        .bank_request     (bank_request),
        .bank_address     (bank_address),
        .bank_write       (bank_write),
        .bank_write_data  (bank_write_data),
        .swap             (swap),
        .swap_keep        (swap_keep),
        .gen_current      (gen_current),
        .shadow0          (shadow0),
        .shadow1          (shadow1),
        .x_valid          (x_valid),
        .x_gen            (x_gen),
        .x_frame_start    (x_frame_start),
        .x_profile        (x_profile),
        .x_constellation  (x_constellation),
        .x_mu             (x_mu),
        .x_adapt          (x_adapt),
        .start_ready      (start_ready),
        .bank_ack         (bank_ack),
        .bank_read_data   (bank_read_data),
        .acc_clock_enable (acc_clock_enable)
    );

    // FEEDFORWARD SECTIONS AND COMBINER

    logic        c12_update;
    logic        c12_gen;
    logic        c12_sign_i;
    logic        c12_sign_q;
    logic [3:0]  c12_mu;
    logic [31:0] sum0_i;
    logic [31:0] sum0_q;
    logic [31:0] sum1_i;
    logic [31:0] sum1_q;

    cmb_ffe #(
        .TAPS (TAPS)
    ) u_ffe0 (
        .clk_step    (clk_step),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .x_in        (head_sym0),
        .c12_update  (c12_update),
        .c12_gen     (c12_gen),
        .c12_sign_i  (c12_sign_i),
        .c12_sign_q  (c12_sign_q),
        .c12_mu      (c12_mu),
        .gen_current (gen_current),
        .swap        (swap),
        .swap_keep   (swap_keep),
        .shadow      (shadow0),
        .taps        (taps0),
        .sum_i       (sum0_i),
        .sum_q       (sum0_q)
    );

    cmb_ffe #(
        .TAPS (TAPS)
    ) u_ffe1 (
        .clk_step    (clk_step),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .x_in        (head_sym1),
        .c12_update  (c12_update),
        .c12_gen     (c12_gen),
        .c12_sign_i  (c12_sign_i),
        .c12_sign_q  (c12_sign_q),
        .c12_mu      (c12_mu),
        .gen_current (gen_current),
        .swap        (swap),
        .swap_keep   (swap_keep),
        .shadow      (shadow1),
        .taps        (taps1),
        .sum_i       (sum1_i),
        .sum_q       (sum1_q)
    );

    logic [11:0] y_i;
    logic [11:0] y_q;
    logic        c0_valid;
    logic        c0_gen;
    logic        c0_frame_start;
    logic [3:0]  c0_profile;
    logic [2:0]  c0_constellation;
    logic [3:0]  c0_mu;
    logic        c0_adapt;

    cmb_combiner u_combiner (
        .clk_step         (clk_step),
        .rst_n            (core_reset_n),
        .sum0_i           (sum0_i),
        .sum0_q           (sum0_q),
        .sum1_i           (sum1_i),
        .sum1_q           (sum1_q),
        .x_valid          (x_valid),
        .x_gen            (x_gen),
        .x_frame_start    (x_frame_start),
        .x_profile        (x_profile),
        .x_constellation  (x_constellation),
        .x_mu             (x_mu),
        .x_adapt          (x_adapt),
        .y_i              (y_i),
        .y_q              (y_q),
        .c0_valid         (c0_valid),
        .c0_gen           (c0_gen),
        .c0_frame_start   (c0_frame_start),
        .c0_profile       (c0_profile),
        .c0_constellation (c0_constellation),
        .c0_mu            (c0_mu),
        .c0_adapt         (c0_adapt)
    );

    // ADAPTATION LOOP

    logic            c1_valid;
    logic            c1_frame_start;
    logic [3:0]      c1_profile;
    logic [2:0]      c1_constellation;
    logic [3:0][4:0] c1_distance_i;
    logic [3:0][4:0] c1_distance_q;
    logic [3:0][1:0] c1_block_i;
    logic [3:0][1:0] c1_block_q;

    cmb_slicer u_slicer (
        .clk_step         (clk_step),
        .rst_n            (core_reset_n),
        .y_i              (y_i),
        .y_q              (y_q),
        .c0_valid         (c0_valid),
        .c0_frame_start   (c0_frame_start),
        .c0_profile       (c0_profile),
        .c0_constellation (c0_constellation),
        .c1_valid         (c1_valid),
        .c1_frame_start   (c1_frame_start),
        .c1_profile       (c1_profile),
        .c1_constellation (c1_constellation),
        .c1_distance_i    (c1_distance_i),
        .c1_distance_q    (c1_distance_q),
        .c1_block_i       (c1_block_i),
        .c1_block_q       (c1_block_q)
    );

    logic            c2_valid;
    logic            c2_frame_start;
    logic [3:0]      c2_profile;
    logic [7:0][7:0] c2_metric;
    logic [7:0][4:0] c2_uncoded;
    logic [7:0]      c2_half;
    logic [3:0]      c2_reliability;

    cmb_branch_metric u_branch_metric (
        .clk_step         (clk_step),
        .rst_n            (core_reset_n),
        .c1_valid         (c1_valid),
        .c1_frame_start   (c1_frame_start),
        .c1_profile       (c1_profile),
        .c1_constellation (c1_constellation),
        .c1_distance_i    (c1_distance_i),
        .c1_distance_q    (c1_distance_q),
        .c1_block_i       (c1_block_i),
        .c1_block_q       (c1_block_q),
        .c2_valid         (c2_valid),
        .c2_frame_start   (c2_frame_start),
        .c2_profile       (c2_profile),
        .c2_metric        (c2_metric),
        .c2_uncoded       (c2_uncoded),
        .c2_half          (c2_half),
        .c2_reliability   (c2_reliability)
    );

    logic             tb_valid;
    logic             tb_frame_start;
    logic [63:0]      tb_word;
    logic [7:0][11:0] path_metric;

    cmb_acs u_acs (
        .clk_step       (clk_step),
        .rst_n          (core_reset_n),
        .c2_valid       (c2_valid),
        .c2_frame_start (c2_frame_start),
        .c2_profile     (c2_profile),
        .c2_metric      (c2_metric),
        .c2_uncoded     (c2_uncoded),
        .c2_reliability (c2_reliability),
        .tb_valid       (tb_valid),
        .tb_frame_start (tb_frame_start),
        .tb_word        (tb_word),
        .path_metric    (path_metric)
    );

    logic [2:0] tentative_subset;

    cmb_survivor u_survivor (
        .clk_step         (clk_step),
        .rst_n            (core_reset_n),
        .tb_valid         (tb_valid),
        .tb_decision      (tb_word[15:0]),
        .path_metric      (path_metric),
        .tentative_subset (tentative_subset)
    );

    cmb_error u_error (
        .clk_step         (clk_step),
        .rst_n            (core_reset_n),
        .y_i              (y_i),
        .y_q              (y_q),
        .c0_valid         (c0_valid),
        .c0_gen           (c0_gen),
        .c0_constellation (c0_constellation),
        .c0_mu            (c0_mu),
        .c0_adapt         (c0_adapt),
        .c2_half          (c2_half),
        .tentative_subset (tentative_subset),
        .quality_valid    (quality_valid),
        .quality_marginal (quality_marginal),
        .c12_update       (c12_update),
        .c12_gen          (c12_gen),
        .c12_sign_i       (c12_sign_i),
        .c12_sign_q       (c12_sign_q),
        .c12_mu           (c12_mu)
    );

    // TRACEBACK AND DECISION STREAM

    logic        decision_valid;
    logic        decision_first;
    logic [15:0] decision_data;

    cmb_traceback u_traceback (
        .clk_step       (clk_step),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .tb_valid       (tb_valid),
        .tb_frame_start (tb_frame_start),
        .tb_word        (tb_word),
        .decision_valid (decision_valid),
        .decision_first (decision_first),
        .decision_data  (decision_data)
    );

    cmb_out u_out (
        .clk              (clk),
        .clk_out          (clk_out),
        .rst_n            (core_reset_n),
        .step             (step),
        .decision_valid   (decision_valid),
        .decision_first   (decision_first),
        .decision_data    (decision_data),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tdata     (m_axis_tdata),
        .room             (room),
        .out_clock_enable (out_clock_enable),
        .symbol_event     (symbol_event)
    );

endmodule
