// Slice sizing

package xbar_slice_pkg;

  // Write banks per slice, accepted 3 to 5
  localparam int BANKS = 4;

endpackage
