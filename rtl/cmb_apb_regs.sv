// APB register file, configuration transfer and core-access handshake.
module cmb_apb_regs #(
    parameter int TAPS = 2
) (
    input  logic          pclk,
    input  logic          pclk_apb,          // pclk gated by psel_registered or the presetn clear
    input  logic          presetn,
    input  logic          presetn_retimed,    // presetn one pclk edge later, for the configuration registers
    input  logic          rst_n_pclk,         // core reset, retimed to pclk
    input  logic [11:0]   paddr,
    input  logic          psel,
    input  logic          penable,
    input  logic          pwrite,
    input  logic [31:0]   pwdata,
    output logic [31:0]   prdata,
    output logic          pready,
    output logic          pslverr,
    output logic          psel_registered,

    input  logic          clk,
    input  logic          clk_cfg,
    input  logic          clk_acc,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          presetn_clk,        // APB reset, retimed to clk
    output logic          cfg_clock_enable,
    output logic          access_active,
    output logic          configured,
    output logic [111:0]  cfg_profiles,
    output logic          cfg_adapt,
    output logic [15:0]   cfg_good_limit,

    input  logic          skew_event,
    input  logic          slip_event,
    input  logic          frame_event,
    input  logic          symbol_event,

    output logic          bank_request,
    output logic [11:0]   bank_address,
    output logic          bank_write,
    output logic [31:0]   bank_write_data,
    input  logic          bank_ack,
    input  logic [31:0]   bank_read_data
);

    // APB PIN REGISTERS

    logic        penable_registered;
    logic        pwrite_registered;
    logic [11:2] paddr_registered;
    logic [31:0] pwdata_registered;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            psel_registered    <= 1'b0;
            penable_registered <= 1'b0;
        end else begin
            psel_registered    <= psel;
            penable_registered <= penable;
        end
    end

    // The core may still be capturing an access from these when presetn falls, so they have no reset and
    // hold while psel is low, as it is for a master in reset
    always_ff @(posedge pclk) begin
        if (psel) begin
            pwrite_registered <= pwrite;
            paddr_registered  <= paddr[11:2];
            pwdata_registered <= pwdata;
        end
    end

    // ADDRESS DECODE

    logic [9:0] word;
    logic       hit_id;
    logic       hit_ctrl;
    logic       hit_good_limit;
    logic       hit_profile;
    logic       hit_config;
    logic       hit_core;
    logic       hit_bank;
    logic [3:0] profile_index;

    assign word           = paddr_registered;
    assign hit_id         = word == 10'h000;
    assign hit_ctrl       = word == 10'h001;
    assign hit_good_limit = word == 10'h003;
    assign hit_profile    = word[9:4] == 6'h01;
    assign hit_config     = hit_ctrl | hit_good_limit | hit_profile;
    assign hit_core       = (word[9:2] == 8'h10) | (word[9:8] == 2'b01) | (word[9:8] == 2'b10);
    assign hit_bank       = (word == 10'h043) | (word[9:8] == 2'b01) | (word[9:8] == 2'b10);
    assign profile_index  = word[3:0];

    // APB REGISTERS

    logic        ctrl_adapt;
    logic [15:0] good_limit;
    logic [6:0]  profile [16];            // {mu, constellation}

    logic        start;
    logic        config_busy;
    logic        config_hold;                 // the bus must not change in this cycle
    logic        config_write;
    logic        wait_config;
    logic        wait_core;
    logic        core_toggle;
    logic        core_ack_sync;
    logic        core_done;
    logic [31:0] access_read_data;
    logic [31:0] register_read_data;

    // A setup phase that falls in the reset release is missed, so an access also starts from its access phase
    logic finished;

    assign start        = psel_registered & !wait_config & !wait_core & (!finished | !penable_registered);
    assign config_write = pwrite_registered & hit_config & !config_hold & ((start & !hit_core) | wait_config);
    assign core_done    = wait_core & rst_n_pclk & (core_ack_sync == core_toggle);

    // The core may be capturing these when presetn falls, so they take their reset values only from the
    // second pclk edge after it
    always_ff @(posedge pclk_apb) begin
        if (!presetn_retimed) begin
            ctrl_adapt <= 1'b1;
            good_limit <= 16'h0010;
            for (int p = 0; p < 16; p++) begin
                profile[p] <= 7'h44;
            end
        end else if (config_write) begin
            if (hit_ctrl) begin
                ctrl_adapt <= pwdata_registered[0];
            end
            if (hit_good_limit) begin
                good_limit <= pwdata_registered[15:0];
            end
            if (hit_profile) begin
                profile[profile_index] <= {pwdata_registered[11:8], pwdata_registered[2:0]};
            end
        end
    end

    always_comb begin
        register_read_data = '0;
        if (hit_id) begin
            register_read_data = 32'h434D4210 + 32'(TAPS);
        end else if (hit_ctrl) begin
            register_read_data[0] = ctrl_adapt;
        end else if (hit_good_limit) begin
            register_read_data[15:0] = good_limit;
        end else if (hit_profile) begin
            register_read_data[11:8] = profile[profile_index][6:3];
            register_read_data[2:0]  = profile[profile_index][2:0];
        end
    end

    // APB RESPONSE

    always_ff @(posedge pclk_apb or negedge presetn) begin
        if (!presetn) begin
            pready      <= 1'b0;
            pslverr     <= 1'b0;
            prdata      <= '0;
            wait_config <= 1'b0;
            wait_core   <= 1'b0;
            finished    <= 1'b0;
        end else begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            if (!psel_registered || !penable_registered) begin
                finished <= 1'b0;
            end

            if (start && hit_core && !rst_n_pclk) begin
                pready   <= 1'b1;
                pslverr  <= 1'b1;
                finished <= 1'b1;
            end else if (start && hit_core) begin
                wait_core <= 1'b1;
            end else if (start && pwrite_registered && hit_config && config_hold) begin
                wait_config <= 1'b1;
            end else if (start) begin
                pready   <= 1'b1;
                prdata   <= register_read_data;
                finished <= 1'b1;
            end

            if (wait_config && !config_hold) begin
                wait_config <= 1'b0;
                pready      <= 1'b1;
                finished    <= 1'b1;
            end

            if (wait_core && !rst_n_pclk) begin
                wait_core <= 1'b0;
                pready    <= 1'b1;
                pslverr   <= 1'b1;
                finished  <= 1'b1;
            end else if (core_done) begin
                wait_core <= 1'b0;
                pready    <= 1'b1;
                prdata    <= access_read_data;
                finished  <= 1'b1;
            end
        end
    end

    // CONFIGURATION TRANSFER, APB HALF

    // The bus is the APB registers themselves, so a config write waits while a transfer is in flight
    logic config_toggle;
    logic config_ack_sync;
    logic reload_sync;
    logic send_pending;
    logic reload_answered;
    logic send;
    logic config_seen;
    logic reload;

    assign config_busy = config_toggle ^ config_ack_sync;
    assign send        = rst_n_pclk & !config_busy & (send_pending | (reload_sync & !reload_answered));
    assign config_hold = config_busy | send;

    cmb_sync u_config_ack_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .clear    (!rst_n_pclk),
        .async_in (config_seen),
        .sync_out (config_ack_sync)
    );

    cmb_sync u_reload_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .clear    (!rst_n_pclk),
        .async_in (reload),
        .sync_out (reload_sync)
    );

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            config_toggle   <= 1'b0;
            reload_answered <= 1'b0;
        end else if (!rst_n_pclk) begin
            config_toggle   <= 1'b0;
            reload_answered <= 1'b0;
        end else begin
            config_toggle   <= config_toggle ^ send;
            reload_answered <= reload_sync & (reload_answered | send);
        end
    end

    // After presetn the core gets a full transfer of the reset values
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            send_pending <= 1'b1;
        end else if (config_write) begin
            send_pending <= 1'b1;
        end else if (send) begin
            send_pending <= 1'b0;
        end
    end

    // CONFIGURATION TRANSFER, CORE HALF

    logic config_sync;

    cmb_sync u_config_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (!presetn_clk),
        .async_in (config_toggle),
        .sync_out (config_sync)
    );

    assign cfg_clock_enable = presetn_clk & (config_sync ^ config_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_seen <= 1'b0;
        end else begin
            config_seen <= presetn_clk & config_sync;
        end
    end

    // Only rst_n clears the core copy and raises the reload request
    always_ff @(posedge clk_cfg or negedge rst_n) begin
        if (!rst_n) begin
            reload         <= 1'b1;
            cfg_adapt      <= 1'b1;
            cfg_good_limit <= 16'h0010;
            cfg_profiles   <= {16{7'h44}};
        end else begin
            reload         <= 1'b0;
            cfg_adapt      <= ctrl_adapt;
            cfg_good_limit <= good_limit;
            for (int p = 0; p < 16; p++) begin
                cfg_profiles[7*p +: 7] <= profile[p];
            end
        end
    end

    assign configured = !reload;

    // CORE ACCESS, APB HALF

    logic access_seen;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            core_toggle <= 1'b0;
        end else if (!rst_n_pclk) begin
            core_toggle <= 1'b0;
        end else if (start && hit_core) begin
            core_toggle <= !core_toggle;
        end
    end

    cmb_sync u_access_ack_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .clear    (!rst_n_pclk),
        .async_in (access_seen),
        .sync_out (core_ack_sync)
    );

    // CORE ACCESS, CORE HALF

    // A service abandoned by presetn runs to its end without answering, so the bank port sees a whole access
    logic        access_sync;
    logic        access_pending;
    logic        access_load;
    logic        access_current;
    logic        access_busy;
    logic        access_bank;
    logic        access_write;
    logic [11:2] access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [31:0] local_read_data;
    logic [31:0] symbols;
    logic [31:0] frames;
    logic        skew_sticky;
    logic        slip_sticky;
    logic        status_clear;

    cmb_sync u_access_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (!presetn_clk),
        .async_in (core_toggle),
        .sync_out (access_sync)
    );

    assign access_pending = access_sync ^ access_seen;
    assign access_load    = presetn_clk & access_pending & !access_current & !access_busy;
    assign access_active  = access_pending | access_busy;
    assign access_done    = access_busy & (!access_bank | bank_ack);

    // clk_acc runs for the clear, because access_seen alone keeps access_pending high and access_current
    // comes with access_busy
    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            access_seen    <= 1'b0;
            access_current <= 1'b0;
        end else if (!presetn_clk) begin
            access_seen    <= 1'b0;
            access_current <= 1'b0;
        end else if (access_load) begin
            access_current <= 1'b1;
        end else if (access_done) begin
            access_current <= 1'b0;
            if (access_current) begin
                access_seen <= !access_seen;
            end
        end
    end

    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            access_busy       <= 1'b0;
            access_bank       <= 1'b0;
            access_write      <= 1'b0;
            access_address    <= '0;
            access_write_data <= '0;
            bank_request      <= 1'b0;
        end else if (access_load) begin
            access_busy       <= 1'b1;
            access_bank       <= hit_bank;
            access_write      <= pwrite_registered;
            access_address    <= paddr_registered;
            access_write_data <= pwdata_registered;
            bank_request      <= hit_bank;
        end else if (access_done) begin
            access_busy  <= 1'b0;
            bank_request <= 1'b0;
        end
    end

    always_comb begin
        local_read_data = '0;
        case (access_address)
            10'h040: local_read_data[2:0] = {configured, slip_sticky, skew_sticky};
            10'h041: local_read_data      = symbols;
            10'h042: local_read_data      = frames;
            default: local_read_data      = '0;
        endcase
    end

    // No reset, since prdata may be loading it when rst_n falls
    always_ff @(posedge clk_acc) begin
        if (access_done) begin
            access_read_data <= access_bank ? bank_read_data : local_read_data;
        end
    end

    assign bank_address    = {access_address, 2'b00};
    assign bank_write      = access_write;
    assign bank_write_data = access_write_data;

    // STATUS AND COUNTERS

    assign status_clear = access_done & !access_bank & access_write & (access_address == 10'h040);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skew_sticky <= 1'b0;
            slip_sticky <= 1'b0;
        end else begin
            skew_sticky <= skew_event | (skew_sticky & !(status_clear & access_write_data[0]));
            slip_sticky <= slip_event | (slip_sticky & !(status_clear & access_write_data[1]));
        end
    end

    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            frames <= '0;
        end else if (frame_event) begin
            frames <= frames + 32'd1;
        end
    end

    // The decision count has a gate of its own because a delivery can fall in a cycle without any other activity
    logic clk_symbols;

    cmb_clock_gate u_symbols_gate (
        .clk         (clk),
        .enable      (symbol_event),
        .test_enable (scan_en),
        .gated_clk   (clk_symbols)
    );

    always_ff @(posedge clk_symbols or negedge rst_n) begin
        if (!rst_n) begin
            symbols <= '0;
        end else begin
            symbols <= symbols + 32'd1;
        end
    end

endmodule
