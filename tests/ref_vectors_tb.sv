module ref_vectors_tb;

  import lbr_ref_pkg::*;

  localparam int SCALAR_DEPTH = 16384;
  localparam int TRANSFORM_DEPTH = 4096;

  // the top bit marks words that the file did not fill
  logic [32:0] scalar_words [SCALAR_DEPTH];
  logic [432:0] transform_words [TRANSFORM_DEPTH];

  string folder;
  int total_mismatches;
  int file_errors;

  function automatic int scalar_count();
    int count;
    count = 0;
    while (count < SCALAR_DEPTH && !scalar_words[count][32])
      count++;
    return count;
  endfunction

  function automatic int transform_count();
    int count;
    count = 0;
    while (count < TRANSFORM_DEPTH && !transform_words[count][432])
      count++;
    return count;
  endfunction

  function automatic void summary(string name, int words, int fields, int mismatches);
    if (words == 0 || words % fields != 0) begin
      $display("%s: %0d words read, not a whole number of cases", name, words);
      file_errors++;
    end
    $display("%s: %0d cases, %0d mismatches", name, words / fields, mismatches);
    total_mismatches += mismatches;
  endfunction

  task automatic check_binary(string name, bit is_add);
    int words;
    int mismatches;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] result;

    for (int i = 0; i < SCALAR_DEPTH; i++)
      scalar_words[i] = {1'b1, 32'd0};
    $readmemh({folder, "/", name}, scalar_words);
    words = scalar_count();

    mismatches = 0;
    for (int i = 0; i + 2 < words; i += 3) begin
      a = scalar_words[i][31:0];
      b = scalar_words[i+1][31:0];
      expected = scalar_words[i+2][31:0];
      result = is_add ? fp_add(a, b) : fp_mul(a, b);
      if (result !== expected) begin
        if (mismatches < 10)
          $display("%s case %0d: %08h %08h gives %08h, expected %08h", name, i / 3, a, b, result, expected);
        mismatches++;
      end
    end
    summary(name, words, 3, mismatches);
  endtask

  task automatic check_snap(string name);
    int words;
    int mismatches;
    logic [23:0] result;

    for (int i = 0; i < SCALAR_DEPTH; i++)
      scalar_words[i] = {1'b1, 32'd0};
    $readmemh({folder, "/", name}, scalar_words);
    words = scalar_count();

    mismatches = 0;
    for (int i = 0; i + 1 < words; i += 2) begin
      result = snap(scalar_words[i][31:0]);
      if (result !== scalar_words[i+1][23:0]) begin
        if (mismatches < 10)
          $display("%s case %0d: %08h gives %06h, expected %06h", name, i / 2, scalar_words[i][31:0], result,
                   scalar_words[i+1][23:0]);
        mismatches++;
      end
    end
    summary(name, words, 2, mismatches);
  endtask

  task automatic check_transform(string name);
    int words;
    int mismatches;
    bit kept;
    logic [383:0] record;

    for (int i = 0; i < TRANSFORM_DEPTH; i++)
      transform_words[i] = {1'b1, 432'd0};
    $readmemh({folder, "/", name}, transform_words);
    words = transform_count();

    mismatches = 0;
    for (int i = 0; i + 3 < words; i += 4) begin
      kept = transform(transform_words[i][431:0], transform_words[i+1][255:0], record);
      if (kept !== transform_words[i+2][0] || record !== transform_words[i+3][383:0]) begin
        if (mismatches < 10)
          $display("%s case %0d: kept %0d record %096h, expected kept %0d record %096h", name, i / 4, kept, record,
                   transform_words[i+2][0], transform_words[i+3][383:0]);
        mismatches++;
      end
    end
    summary(name, words, 4, mismatches);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    total_mismatches = 0;
    file_errors = 0;

    // the bad file replaces the multiplier vectors
    if ($test$plusargs("bad_vectors"))
      check_binary("fp_mul_bad.vec", 1'b0);
    else
      check_binary("fp_mul.vec", 1'b0);
    check_binary("fp_add.vec", 1'b1);
    check_snap("snap.vec");
    check_transform("transform.vec");

    if (total_mismatches == 0 && file_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
