// Macro enable watch during scan shift, bound into the memory models
package scan_shift_pkg;
  bit shifting;
  int macros;
  int edges;
  int enables;
endpackage

module scan_macro_monitor #(
  parameter bit COUNT_MACRO = 1
) (
  input clk,
  input enable
);

  initial begin
    if (COUNT_MACRO) begin
      scan_shift_pkg::macros++;
    end
  end

  // An unknown enable counts as asserted, because it can write the macro just as well.
  always @(posedge clk) begin
    if (scan_shift_pkg::shifting) begin
      scan_shift_pkg::edges++;
      if (enable !== 1'b0) begin
        if (scan_shift_pkg::enables == 0) begin
          $display("macro enable %b during shift at %0t in %m", enable, $time);
        end
        scan_shift_pkg::enables++;
      end
    end
  end

endmodule

bind sram_sp_model scan_macro_monitor #(.COUNT_MACRO(1)) u_scan_enable_monitor (.clk(clk), .enable(ce_in));
bind sram_2p_model scan_macro_monitor #(.COUNT_MACRO(1)) u_scan_read_monitor (.clk(rclk), .enable(ren_in));
bind sram_2p_model scan_macro_monitor #(.COUNT_MACRO(0)) u_scan_write_monitor (.clk(wclk), .enable(wen_in));
