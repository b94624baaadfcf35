// Top level of the derivative at 16 blocks of history
//
// The depth and the ID are set here and nowhere else. The body is the main
// configuration's top, so ports, units and instance names are the same.
`define IMPULSE_DETECTOR_TOP impulse_detector_h16
`define IMPULSE_DETECTOR_DEPTH 16
`define IMPULSE_DETECTOR_IDENTIFIER 24'h494D_48
`include "impulse_detector.v"
