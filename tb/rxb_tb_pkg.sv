// ============================================================================
// rxb_tb_pkg.sv : testbench types and random source
// ============================================================================

package rxb_tb_pkg;

  // flit as the router model sends it
  typedef struct {
    logic [39:0]  sideband;
    logic [255:0] data;
    bit           without_credit;
  } router_flit_t;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // The bench draws from its own generator so that every simulator sees the
  // same stimulus for a seed, whatever it does with $urandom.
  class rxb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[62:32] % 31'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // One draw per statement: simulators differ in the order in which they
    // evaluate the calls inside one expression.
    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

endpackage
