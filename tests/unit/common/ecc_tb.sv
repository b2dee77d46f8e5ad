// SEC-DED code check
module ecc_tb;

  logic [127:0] data;
  logic [127:0] corrupted;
  logic [8:0]   check;
  logic [127:0] corrected;
  logic         single_err;
  logic         double_err;
  int           failures = 0;

  natron_ecc_enc #(.DATA_W(128), .CHECK_W(9)) u_enc (
    .data  (data),
    .check (check)
  );

  natron_ecc_dec #(.DATA_W(128), .CHECK_W(9)) u_dec (
    .data       (corrupted),
    .check      (check),
    .data_out   (corrected),
    .single_err (single_err),
    .double_err (double_err)
  );

  initial begin
    for (int trial = 0; trial < 200; trial++) begin
      data = {$urandom, $urandom, $urandom, $urandom};

      // Check a clean word
      corrupted = data;
      #1;
      if (single_err || double_err || corrected != data) begin
        $error("clean word flagged");
        failures++;
      end

      // Correct every single-bit data error
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        corrupted = data ^ (128'd1 << bit_index);
        #1;
        if (!single_err || double_err || corrected != data) begin
          $error("single error at bit %0d not corrected", bit_index);
          failures++;
        end
      end

      // Detect a random double-bit error
      begin
        int first = $urandom_range(127, 0);
        int second = (first + $urandom_range(127, 1)) % 128;
        corrupted = data ^ (128'd1 << first) ^ (128'd1 << second);
        #1;
        if (!double_err || single_err) begin
          $error("double error at bits %0d and %0d not detected", first, second);
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("ECC PASS");
    end else begin
      $display("ECC FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
