// Watches the APB register block's crossing registers while the testbench sweeps a reset over them.
`timescale 1ns/1ps
module reset_crossings_monitor;

  localparam int WINDOW_CORE_DONE = 0;
  localparam int WINDOW_CAPTURE = 1;
  localparam int WINDOW_LOAD = 2;

  // SWEEP
  bit          armed;
  bit          armed_core;                  // rst_n swept, pclk side watched
  string       reset_name;
  string       scenario;
  string       group;
  int          window;
  string       window_name;
  int          points;
  int          hits;
  int          changes;
  int          faults;
  int          signal_faults [string];
  realtime     fall_time;

  // CLOCK EDGES AND WINDOWS
  realtime     clk_edge_time;
  realtime     pclk_edge_time;
  bit          window_now [3];
  bit          window_start [3];
  realtime     window_step [3];

  wire         core_done_open = gakyid_cmb_tb.dut.u_apb_regs.core_done;
  wire         capture_open = gakyid_cmb_tb.dut.u_apb_regs.cfg_clock_enable;
  wire         load_open = gakyid_cmb_tb.dut.u_apb_regs.access_pending & !gakyid_cmb_tb.dut.u_apb_regs.access_current
                           & !gakyid_cmb_tb.dut.u_apb_regs.access_busy;

  always @(posedge gakyid_cmb_tb.clk) clk_edge_time = $realtime;
  always @(posedge gakyid_cmb_tb.pclk) pclk_edge_time = $realtime;

  // A window keeps its value from the start of the time step, because the reset that closes it
  // can change the watched registers in that same step.
  function automatic void window_track(int index, bit value);
    if (window_step[index] != $realtime) begin
      window_start[index] = window_now[index];
      window_step[index] = $realtime;
    end
    window_now[index] = value;
  endfunction

  function automatic bit window_at_start(int index);
    return window_step[index] == $realtime ? window_start[index] : window_now[index];
  endfunction

  function automatic bit window_held(int index, bit value);
    return value || window_now[index] || window_at_start(index);
  endfunction

  always @(core_done_open) window_track(WINDOW_CORE_DONE, core_done_open);
  always @(capture_open) window_track(WINDOW_CAPTURE, capture_open);
  always @(load_open) window_track(WINDOW_LOAD, load_open);

  // START AND END OF A SWEEP
  function automatic void sweep_start();
    armed_core = gakyid_cmb_tb.sweep_core;
    reset_name = armed_core ? "rst_n" : "presetn";
    scenario = gakyid_cmb_tb.sweep_scenario;
    group = gakyid_cmb_tb.sweep_group;
    case (scenario)
      "config": begin
        window = WINDOW_CAPTURE;
        window_name = "cfg_clock_enable";
      end
      "read": begin
        window = WINDOW_CORE_DONE;
        window_name = "core_done";
      end
      default: begin
        window = WINDOW_LOAD;
        window_name = "access load";
      end
    endcase
    points = 0;
    hits = 0;
    changes = 0;
    faults = 0;
    signal_faults.delete();
    armed = 1;
  endfunction

  function automatic void sweep_end();
    string detail = "";
    armed = 0;
    foreach (signal_faults[name])
      detail = {detail, $sformatf(" %s %0d", name, signal_faults[name])};
    $display("CROSSINGS %s %s: %0d points, %0d window hits (%s), %0d changes watched, %0d changes off edges%s",
             reset_name, scenario, points, hits, window_name, changes, faults, detail == "" ? "" : {" (", detail.substr(1,
             detail.len() - 1), ")"});
    if (hits == 0)
      gakyid_cmb_tb.note_error(group, $sformatf("no %s edge of the sweep fell while %s was open", reset_name, window_name));
    if (changes == 0)
      gakyid_cmb_tb.note_error(group, "no watched register changed in the sweep");
  endfunction

  always @(gakyid_cmb_tb.sweep_on) begin
    if (armed)
      sweep_end();
    if (gakyid_cmb_tb.sweep_on)
      sweep_start();
  end

  // RESET EDGES OF THE SWEEP
  function automatic void reset_fell(bit core);
    if (!armed || armed_core != core)
      return;
    points++;
    fall_time = $realtime;
    if (window_at_start(window))
      hits++;
  endfunction

  always @(negedge gakyid_cmb_tb.rst_n) reset_fell(1);
  always @(negedge gakyid_cmb_tb.presetn) reset_fell(0);

  // A watched register may change only in the time step of a rising edge of its own clock. A gated
  // one is judged only while its window is open or was open at the start of the step.
  function automatic void watch(bit core, string name, bit held);
    realtime edge_time = core ? pclk_edge_time : clk_edge_time;
    string clock_name = core ? "pclk" : "clk";
    if (!armed || armed_core != core || !held)
      return;
    changes++;
    if ($realtime != edge_time) begin
      faults++;
      signal_faults[name] = signal_faults.exists(name) ? signal_faults[name] + 1 : 1;
      if (signal_faults[name] == 1)
        gakyid_cmb_tb.note_error(group, $sformatf("%s changed between two edges of %s (last edge at %0.3f ns, %s edge at %0.3f ns)",
                                                  name, clock_name, edge_time, reset_name, fall_time));
    end
  endfunction

  // rst_n against the pclk side
  always @(gakyid_cmb_tb.dut.u_apb_regs.config_write) watch(1, "config_write", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.config_hold) watch(1, "config_hold", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.config_busy) watch(1, "config_busy", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.send) watch(1, "send", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.start) watch(1, "start", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.core_done) watch(1, "core_done", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.rst_n_pclk) watch(1, "rst_n_pclk", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.access_read_data)
    watch(1, "access_read_data", window_held(WINDOW_CORE_DONE, core_done_open));

  // presetn against the clk side
  always @(gakyid_cmb_tb.dut.u_apb_regs.cfg_clock_enable) watch(0, "cfg_clock_enable", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.access_pending) watch(0, "access_pending", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.access_current) watch(0, "access_current", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.presetn_clk) watch(0, "presetn_clk", 1);
  always @(gakyid_cmb_tb.dut.u_apb_regs.ctrl_adapt) watch(0, "ctrl_adapt", window_held(WINDOW_CAPTURE, capture_open));
  always @(gakyid_cmb_tb.dut.u_apb_regs.good_limit) watch(0, "good_limit", window_held(WINDOW_CAPTURE, capture_open));
  for (genvar p = 0; p < 16; p++) begin : profile_watch
    always @(gakyid_cmb_tb.dut.u_apb_regs.profile[p])
      watch(0, $sformatf("profile[%0d]", p), window_held(WINDOW_CAPTURE, capture_open));
  end
  always @(gakyid_cmb_tb.dut.u_apb_regs.paddr_registered)
    watch(0, "paddr_registered", window_held(WINDOW_LOAD, load_open));
  always @(gakyid_cmb_tb.dut.u_apb_regs.pwdata_registered)
    watch(0, "pwdata_registered", window_held(WINDOW_LOAD, load_open));
  always @(gakyid_cmb_tb.dut.u_apb_regs.pwrite_registered)
    watch(0, "pwrite_registered", window_held(WINDOW_LOAD, load_open));

endmodule

bind gakyid_cmb_tb reset_crossings_monitor u_crossings_monitor ();
