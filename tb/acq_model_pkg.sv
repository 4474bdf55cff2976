// ============================================================
// acq_model_pkg.sv    Reference model of the recombiner
// ============================================================

package acq_model_pkg;

  // ----------------------------------------------------------
  // Constants
  // ----------------------------------------------------------

  localparam int MAX_COEF  = 24;
  localparam int HIST_BITS = 17;
  localparam int HIST_SIZE = 1 << HIST_BITS;

  localparam int KIND_HEAD0 = 0;
  localparam int KIND_HEAD1 = 1;
  localparam int KIND_DATA  = 2;
  localparam int KIND_LAST  = 3;

  typedef struct {
    int          lo [MAX_COEF];
    int          hi [MAX_COEF];
    int unsigned freq;
  } setting_t;

  // ----------------------------------------------------------
  // Arithmetic helpers
  // ----------------------------------------------------------

  function automatic int sign_extend_10(int value);
    int low;
    low = value & 32'h3ff;
    if (low >= 512)
      return low - 1024;
    return low;
  endfunction

  function automatic int cosine(int index);
    real value;
    value = 511.0 * $cos(2.0 * 3.14159265358979323846 * real'(index) / 256.0);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic longint shift_right_arith(longint value, int amount);
    return value >>> amount;
  endfunction

  function automatic int saturate_12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  function automatic int byte_signed(bit [7:0] value);
    return int'($signed(value));
  endfunction

  // ----------------------------------------------------------
  // Readout words
  // ----------------------------------------------------------

  function automatic bit [31:0] head0_word(int index, longint stamp);
    bit [31:0] word;
    word[31:30] = 2'(KIND_HEAD0);
    word[29:24] = 6'(index);
    word[23:0]  = 24'(stamp);
    return word;
  endfunction

  function automatic bit [31:0] head1_word(int index, longint stamp, int slot_log2);
    bit [31:0] word;
    bit [39:0] full;
    full        = 40'(stamp);
    word[31:30] = 2'(KIND_HEAD1);
    word[29:24] = 6'(index);
    word[23:20] = 4'd0;
    word[19:16] = 4'(slot_log2);
    word[15:0]  = full[39:24];
    return word;
  endfunction

  // ----------------------------------------------------------
  // STATUS register
  // ----------------------------------------------------------

  localparam int STATUS_LOST_BIT = 2;

  function automatic bit [31:0] status_word(bit armed, bit busy, bit lost, int gaps, int occupied, int unread);
    bit [31:0] word;
    word        = '0;
    word[0]     = armed;
    word[1]     = busy;
    word[2]     = lost;
    word[15:8]  = 8'(gaps);
    word[22:16] = 7'(occupied);
    word[29:23] = 7'(unread);
    return word;
  endfunction

  // ----------------------------------------------------------
  // Recombination of one segment
  // ----------------------------------------------------------

  // Sample words of a segment, HEAD0 and HEAD1 excluded. x_lo and x_hi hold
  // every input sample of the segment, warm-up included.
  function automatic void recombine(
      input  int          taps,
      input  int          warm_words,
      input  int          index,
      input  int          x_lo [$],
      input  int          x_hi [$],
      input  setting_t    setting,
      input  longint      first_stamp,
      input  int          cos_table [256],
      output bit [31:0]   words [$]);
    int          total;
    int          first_input;
    int unsigned seed;
    int unsigned phase;
    int          n;
    bit [31:0]   word;
    longint      y_lo;
    longint      y_hi;
    longint      mixed;
    longint      sum;
    int          out_sample;
    bit [39:0]   t1;

    words.delete();
    total       = x_lo.size();
    first_input = 8 * warm_words;
    t1          = 40'(first_stamp + 2 * warm_words);
    seed        = setting.freq * t1[31:0] * 32'd8;
    n           = 0;

    for (int k = first_input; k < total; k++) begin
      word[31:30] = (k == total - 1) ? 2'(KIND_LAST) : 2'(KIND_DATA);
      word[29:24] = 6'(index);
      for (int p = 0; p < 2; p++) begin
        y_lo = 0;
        y_hi = 0;
        for (int j = 0; j < taps; j++) begin
          y_lo += longint'(setting.lo[2 * j + p]) * longint'(x_lo[k - j]);
          y_hi += longint'(setting.hi[2 * j + p]) * longint'(x_hi[k - j]);
        end
        phase      = seed + 32'(n) * setting.freq;
        mixed      = shift_right_arith(y_hi * longint'(cos_table[phase >> 24]), 9);
        sum        = y_lo + mixed;
        out_sample = saturate_12(shift_right_arith(sum + 16, 5));
        if (p == 0)
          word[11:0] = 12'(out_sample);
        else
          word[23:12] = 12'(out_sample);
        n++;
      end
      words.push_back(word);
    end
  endfunction

endpackage
