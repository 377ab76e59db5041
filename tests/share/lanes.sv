// ===========================================================================
// lanes.sv : three lanes and the time unit for the sharing runs
// ===========================================================================

// Read first, so that the design, the testbench and the checks all see the
// define of the three-lane build and the testbench's time unit.
`timescale 1ns/1ps
`define XENG_LANES 3
