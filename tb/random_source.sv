// Testbench random numbers

class random_source;

  int unsigned state;

  function new(int unsigned seed);
    state = (seed == 0) ? 32'h2545_F491 : seed;
  endfunction

  // Step a 32-bit xorshift generator
  function int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function int range(int low, int high);
    return low + int'(next() % unsigned'(high - low + 1));
  endfunction

  function replica_model::word_t word(int amplitude);
    return replica_model::pack_word(range(-amplitude - 1, amplitude), range(-amplitude - 1, amplitude));
  endfunction

  // Draw a full-scale lane value, mostly at the ends of the range
  function int extreme_lane();
    case (range(0, 3))
      0: return -32768;
      1: return 32767;
      2: return -32767;
      default: return range(-32768, 32767);
    endcase
  endfunction

  function replica_model::descriptor_t descriptor(int entry, int first, int last);
    return replica_model::make_descriptor(entry, first, last, range(-60000, 60000), range(0, 262143),
                                          range(-800, 800), range(-800, 800), range(-127, 127));
  endfunction

endclass
