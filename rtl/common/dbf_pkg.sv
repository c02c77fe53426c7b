// Design-wide constants
package dbf_pkg;

  // Taps per polyphase branch, in both filter banks (3 to 5)
`ifdef DBF_TAPS
  localparam int TAPS = `DBF_TAPS;
`else
  localparam int TAPS = 3;
`endif

endpackage
