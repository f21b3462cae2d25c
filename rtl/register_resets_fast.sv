// Reset values of the settings registers, in core cycles, of the speed grade
// BLOCK_TIMEOUT is two block periods and PAUSE_LIMIT about 58 ns at the 813.8 ps core clock.
package register_resets;
  localparam logic [15:0] BLOCK_TIMEOUT = 16'd10240;
  localparam logic [15:0] PAUSE_LIMIT = 16'd71;
endpackage
