// Stuck-at fault that the bench can place in every fakeram_256x64 model.
package qsc_fault_pkg;

  bit       stuck_enable = 1'b0;
  bit [7:0] stuck_addr   = 8'd0;
  bit [5:0] stuck_bit    = 6'd0;
  bit       stuck_value  = 1'b0;

endpackage
