// Gray code conversion for counters that cross clock domains

package gray_pkg;

  // A counter narrower than a word is widened on the way in and cut back on
  // the way out, which leaves its own bits exact. The caller must wrap its
  // count at its own width before the conversion.
  localparam int WORD_W = 32;

  typedef logic [WORD_W-1:0] word_t;

  function automatic word_t to_gray(input word_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic word_t to_binary(input word_t gray);
    word_t binary;
    binary[WORD_W-1] = gray[WORD_W-1];
    for (int i = WORD_W - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

endpackage
