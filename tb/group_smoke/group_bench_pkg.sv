// Group bench targets

package group_bench_pkg;

  // Draw a target that a context can hold
  // T = 32 * O - cf * Bf, where cf is the held list's weight and every value
  // up to four times the largest sample is the bilinear prediction of some
  // phase. A search of weight c reads only targets with cf = 8 - c.
  function automatic logic signed [17:0] held_target(int sample_bits, int held_weight);
    int limit, original, prediction;
    bit extremes;
    limit = (1 << sample_bits) - 1;
    extremes = $urandom_range(0, 7) == 0;
    original = extremes ? limit * $urandom_range(0, 1) : $urandom_range(0, limit);
    prediction = extremes ? 4 * limit * $urandom_range(0, 1) : $urandom_range(0, 4 * limit);
    return 18'(32 * original - held_weight * prediction);
  endfunction

endpackage
