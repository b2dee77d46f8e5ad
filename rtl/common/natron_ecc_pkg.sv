// Hsiao code construction
package natron_ecc_pkg;

  // Columns are the odd-weight words of weight 3 and up, in rising order
  function automatic logic [4095:0] hsiao_matrix(input int data_w, input int check_w);
    logic [4095:0] matrix;
    int            column;
    matrix = '0;
    column = 0;
    for (int weight = 3; weight <= check_w; weight += 2) begin
      for (int value = 0; value < (1 << check_w); value++) begin
        if ($countones(value) == weight && column < data_w) begin
          for (int bit_index = 0; bit_index < check_w; bit_index++) begin
            matrix[column*check_w + bit_index] = value[bit_index];
          end
          column++;
        end
      end
    end
    return matrix;
  endfunction

  // Columns flipped by an armed injection: the first, and the second too for a double-bit one
  function automatic logic [255:0] inject_mask(input logic [7:0] first, input logic [7:0] second,
                                               input logic two);
    logic [255:0] mask;
    mask        = '0;
    mask[first] = 1'b1;
    if (two) begin
      mask[second] = 1'b1;
    end
    return mask;
  endfunction

endpackage
