// Shared sizes and constants of the IQ front-end correction slice.
package rxfe_pkg;

  // FIR length: 5, 7 or 9
  localparam int TAPS = 5;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PRESET_BITS = (112 / TAPS < 16) ? 112 / TAPS : 16;

  // block framing
  localparam int BLOCK_WORDS = 256;
  localparam int LMS_FIRST_WORD = 2;
  localparam int LMS_LAST_WORD = 129;

  // sample widths
  localparam int IN_BITS = 8;
  localparam int FIR_BITS = 14;
  localparam int TRIB_OUT_BITS = 12;
  localparam int OUT_BITS = 10;
  localparam int TAP_BITS = 16;

  // register bus clients: four partitions, then the centre units
  localparam int REG_CLIENTS = 5;
  localparam int CENTRE_CLIENT = 4;

  // reset values
  localparam logic [15:0] UNITY_TAP = 16'd16384;
  localparam logic [15:0] UNITY_GAIN = 16'd16384;

endpackage
