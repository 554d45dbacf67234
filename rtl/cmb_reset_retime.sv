// One flop that hands a synchronized reset to logic of this clock that the reset does not clear.
module cmb_reset_retime (
    input  logic clk,
    input  logic rst_n,         // this domain's own reset, or 1
    input  logic reset_in_n,
    output logic reset_out_n
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_out_n <= 1'b0;
        end else begin
            reset_out_n <= reset_in_n;
        end
    end

endmodule
