// Reset values of the settings registers, in core cycles, of the standard and compact blocks
// BLOCK_TIMEOUT is two block periods and PAUSE_LIMIT about 58 ns at the 904 ps core clock.
package register_resets;
  localparam logic [15:0] BLOCK_TIMEOUT = 16'd9216;
  localparam logic [15:0] PAUSE_LIMIT = 16'd64;
endpackage
