// Fakeram models for the four-state and scan benches

// The kit's models do not parse in Icarus (edge paths in their specify blocks).
// These keep their behaviour: an unknown address or write enable spoils the
// array, and a read without chip enable returns unknown data.
`timescale 1ns/1ps

`define KUUSAMO_FAKERAM(NAME, BITS, DEPTH, ADDRESS_BITS) \
module NAME (rd_out, addr_in, we_in, wd_in, clk, ce_in); \
  output reg [BITS-1:0] rd_out; \
  input [ADDRESS_BITS-1:0] addr_in; \
  input we_in; \
  input [BITS-1:0] wd_in; \
  input clk; \
  input ce_in; \
  reg [BITS-1:0] mem [0:DEPTH-1]; \
  integer word; \
  always @(posedge clk) begin \
    if (ce_in === 1'b1) begin \
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin \
        for (word = 0; word < DEPTH; word = word + 1) mem[word] <= {BITS{1'bx}}; \
        rd_out <= {BITS{1'bx}}; \
      end else begin \
        if (we_in) mem[addr_in] <= wd_in; \
        rd_out <= mem[addr_in]; \
      end \
    end else begin \
      rd_out <= {BITS{1'bx}}; \
    end \
  end \
endmodule

`KUUSAMO_FAKERAM(fakeram_256x128, 128, 256, 8)
`KUUSAMO_FAKERAM(fakeram7_256x32, 32, 256, 8)
