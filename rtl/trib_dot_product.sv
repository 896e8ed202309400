// Sum of signed products in carry-save form, from Booth partial products.
module trib_dot_product #(
  parameter int               TERMS = 7,
  parameter int               A_BITS = 16,
  parameter int               B_BITS = 8,
  parameter int               WIDTH = 28,
  parameter logic [WIDTH-1:0] OFFSET = '0
) (
  input  logic [TERMS-1:0][A_BITS-1:0] a,
  input  logic [TERMS-1:0][B_BITS-1:0] b,
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry
);

  // sum + carry equals OFFSET + sum of a[t] * b[t], modulo 2^WIDTH

  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int PART_BITS = A_BITS + 1;
  localparam int ROWS = TERMS * (DIGITS + 1) + 1;

  function automatic int rows_after(input int levels);
    int rows = ROWS;
    for (int l = 0; l < levels; l++)
      rows = (rows / 3) * 2 + rows % 3;
    return rows;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  function automatic int level_base(input int level);
    int base = 0;
    for (int l = 0; l < level; l++)
      base += rows_after(l);
    return base;
  endfunction

  // Each partial product row carries its sign bit inverted, and the
  // constant row takes the matching -2^p terms, so no row is sign-extended.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value = OFFSET;
    for (int t = 0; t < TERMS; t++)
      for (int i = 0; i < DIGITS; i++)
        if (2 * i + PART_BITS - 1 < WIDTH)
          value = value - (WIDTH'(1) << (2 * i + PART_BITS - 1));
    return value;
  endfunction

  function automatic logic [WIDTH-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [WIDTH-1:0] value = '0;
    for (int i = 0; i < DIGITS; i++)
      if (2 * i < WIDTH)
        value[2*i] = bits[i];
    return value;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = level_base(LEVELS + 1);

  logic [NODES-1:0][WIDTH-1:0] node;

  // BOOTH PARTIAL PRODUCTS
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [2*DIGITS:0]    coded;
    logic [DIGITS-1:0]    negative;
    logic [PART_BITS-1:0] single;
    logic [PART_BITS-1:0] double;

    assign coded = {(2 * DIGITS)'($signed(b[t])), 1'b0};
    assign single = {a[t][A_BITS-1], a[t]};
    assign double = {a[t], 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic                 one;
      logic                 two;
      logic [PART_BITS-1:0] magnitude;
      logic [PART_BITS-1:0] part;

      assign negative[i] = coded[2*i+2];
      assign one = coded[2*i+1] ^ coded[2*i];
      assign two = (coded[2*i+2] & ~coded[2*i+1] & ~coded[2*i]) | (~coded[2*i+2] & coded[2*i+1] & coded[2*i]);
      assign magnitude = ({PART_BITS{one}} & single) | ({PART_BITS{two}} & double);
      assign part = magnitude ^ {PART_BITS{negative[i]}};
      assign node[t*(DIGITS+1)+i] = WIDTH'({~part[PART_BITS-1], part[PART_BITS-2:0]}) << (2 * i);
    end

    // the +1 of every negated row
    assign node[t*(DIGITS+1)+DIGITS] = spread(negative);
  end

  assign node[ROWS-1] = constant_row();

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_BASE = level_base(l);
    localparam int OUT_BASE = level_base(l + 1);
    localparam int IN_ROWS = rows_after(l);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = node[IN_BASE+3*g];
      assign y = node[IN_BASE+3*g+1];
      assign z = node[IN_BASE+3*g+2];
      assign node[OUT_BASE+2*g] = x ^ y ^ z;
      assign node[OUT_BASE+2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign node[OUT_BASE+2*GROUPS+r-3*GROUPS] = node[IN_BASE+r];
    end
  end

  assign sum = node[level_base(LEVELS)];
  assign carry = node[level_base(LEVELS)+1];

endmodule
