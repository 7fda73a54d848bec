// =============================================================================
// vpe_tb_util_pkg.sv : failure log, cycle count and random source
// =============================================================================

package vpe_tb_util_pkg;

  // ==========================================================================
  // failure log
  // ==========================================================================

  class bench_log;
    static int    cycle        = 0;
    static int    errors       = 0;
    static int    max_errors   = 8;
    static int    checks       = 0;
    static string test_name    = "";

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL %0d failures, run stopped", errors);
        $finish;
      end
    endfunction

    static function void check(bit condition, string message);
      checks++;
      if (!condition) begin
        fail(message);
      end
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction
  endclass

  // ==========================================================================
  // random source
  // ==========================================================================

  // A private xorshift generator keeps runs identical between RTL and gate
  // level, where the simulator reseeds $urandom.
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = (seed == 64'd0) ? 64'h9E37_79B9_7F4A_7C15 : seed;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word();
      return {next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // fixed data of remote nodes and test words
  // ==========================================================================

  function automatic logic [127:0] hash_word(input logic [63:0] key);
    logic [63:0] high;
    logic [63:0] low;
    high = key * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    high = high ^ (high >> 29);
    low  = (key + 64'h5555) * 64'hBF58_476D_1CE4_E5B9;
    low  = low ^ (low >> 31);
    return {high, low};
  endfunction

endpackage
