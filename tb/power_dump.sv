// Dumps the testbench's design over one window and ends the run there, for power analysis.
`timescale 1ns/1ps
module power_dump;

    string file;
    int    from_ns;
    int    to_ns;

    initial begin
        if ($value$plusargs("power_vcd=%s", file) && $value$plusargs("power_from_ns=%d", from_ns)
            && $value$plusargs("power_to_ns=%d", to_ns)) begin
            #(from_ns * 1.0ns);
            $dumpfile(file);
            $dumpvars(0, gakyid_cmb_tb.dut);
            #((to_ns - from_ns) * 1.0ns);
            $dumpflush;
            $display("POWER DUMP %0d ns to %0d ns", from_ns, to_ns);
            $finish;
        end
    end

endmodule
