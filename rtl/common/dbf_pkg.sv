// Design-wide constants
package dbf_pkg;

  // Taps per polyphase branch, in both filter banks (3 to 5)
  localparam int TAPS = 3;

endpackage
