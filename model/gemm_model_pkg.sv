package gemm_model_pkg;

  import gemm_pkg::ROWS;
  import gemm_pkg::COLS;
  import gemm_pkg::PAIRS;

  localparam int MEAN_FRACTION = 9;
  localparam int SQUARE_FRACTION = 18;
  localparam int MANTISSA_FRACTION = 15;
  localparam int NORMAL_FRACTION = 12;
  localparam int OUTPUT_FRACTION = 20;

  // statistics and reciprocal square root of one row
  typedef struct {
    longint sum;
    longint sumsq;
    longint mean_q9;
    longint v;
    int     m1;
    int     e;
  } row_stats_t;

  // saturation
  function automatic int sat32(longint value);
    if (value > 64'sd2147483647) return 32'sh7fffffff;
    if (value < -64'sd2147483648) return 32'sh80000000;
    return int'(value);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // value / 2^shift, rounded half to even
  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  // array
  // Operands are stored as the feeders see them before the skew: act at
  // (pass x depth + k) x ROWS + row, weight at (pass x depth + k) x COLS + column.
  function automatic int accumulate(const ref byte act[], const ref byte weight[],
                                    input int depth, input int pass, input int row, input int column);
    int acc = 0;
    for (int k = 0; k < depth; k++) begin
      longint product = longint'(act[(pass * depth + k) * ROWS + row]) * longint'(weight[(pass * depth + k) * COLS + column]);
      if (k == 0) acc = int'(product);
      else acc = sat32(longint'(acc) + product);
    end
    return acc;
  endfunction

  // requantization
  function automatic shortint requantize(int acc, int shift);
    return shortint'(saturate(round_half_even(longint'(acc), shift), 16));
  endfunction

  // reciprocal square root
  function automatic int rsqrt_table(int index);
    return int'($rtoi($floor(32768.0 / $sqrt((index + 0.5) / 16.0) + 0.5)));
  endfunction

  function automatic void reciprocal_sqrt(input longint v, output int m1, output int e);
    int highest;
    int even;
    longint mq;
    longint y0;
    longint t;
    longint h;
    highest = 0;
    while ((v >>> (highest + 1)) != 0) highest++;
    even = highest & ~1;
    e = even / 2;
    if (even <= 14) mq = v <<< (14 - even);
    else mq = v >>> (even - 14);
    y0 = longint'(rsqrt_table(int'(mq >>> 10)));
    t = (mq * y0 * y0) >>> 30;
    h = 3 * (64'sd1 <<< 14) - t;
    m1 = int'((y0 * h) >>> MANTISSA_FRACTION);
  endfunction

  // statistics
  function automatic row_stats_t row_statistics(longint sum, longint sumsq, int width, int eps);
    row_stats_t stats;
    int log_width;
    longint ex2_q18;
    longint var_q18;
    log_width = $clog2(width);
    stats.sum = sum;
    stats.sumsq = sumsq;
    stats.mean_q9 = sum <<< (MEAN_FRACTION - log_width);
    ex2_q18 = sumsq <<< (SQUARE_FRACTION - log_width);
    var_q18 = ex2_q18 - stats.mean_q9 * stats.mean_q9;
    stats.v = var_q18 + (longint'(eps) <<< 10);
    if (stats.v == 0) stats.v = 1;
    reciprocal_sqrt(stats.v, stats.m1, stats.e);
    return stats;
  endfunction

  // normalization
  function automatic byte normalize(shortint x, row_stats_t stats, shortint gamma, shortint beta);
    longint d;
    longint z;
    longint y;
    d = (longint'(x) <<< MEAN_FRACTION) - stats.mean_q9;
    z = saturate((d * longint'(stats.m1)) >>> (3 + stats.e), 20);
    y = z * longint'(gamma) + (longint'(beta) <<< NORMAL_FRACTION);
    return byte'(saturate(round_half_even(y, OUTPUT_FRACTION), 8));
  endfunction

  // width code to columns
  function automatic int width_columns(int code);
    return 64 << code;
  endfunction

  // One row block: requantized values, then statistics and results.
  // values and results are indexed row x width + column. The loops run over
  // array sizes rather than constants, which keeps simulators from unrolling
  // them at every call.
  function automatic void block_model(const ref byte act[], const ref byte weight[],
                                      input int depth, input int width, input int shift, input int eps,
                                      input int block, const ref shortint gamma[], const ref shortint beta[],
                                      ref shortint values[], ref row_stats_t stats[], ref byte results[]);
    int passes = width / COLS;
    values = new[ROWS * width];
    results = new[ROWS * width];
    stats = new[ROWS];
    for (int index = 0; index < values.size(); index++) begin
      int row = index / width;
      int column = index % width;
      values[index] = requantize(accumulate(act, weight, depth, block * passes + column / COLS, row, column % COLS), shift);
    end
    for (int row = 0; row < stats.size(); row++) begin
      longint sum = 0;
      longint sumsq = 0;
      for (int column = 0; column < width; column++) begin
        longint x = longint'(values[row * width + column]);
        sum += x;
        sumsq += x * x;
      end
      stats[row] = row_statistics(sum, sumsq, width, eps);
    end
    for (int index = 0; index < results.size(); index++)
      results[index] = normalize(values[index], stats[index / width], gamma[index % width], beta[index % width]);
  endfunction

  // result transfers of one row block, in drain order
  function automatic void block_transfers(const ref byte results[], input int width, ref logic [15:0] transfers[$]);
    for (int index = 0; index < results.size() / 2; index++) begin
      int pass = index / (PAIRS * ROWS);
      int pair = (index / ROWS) % PAIRS;
      int row = ROWS - 1 - index % ROWS;
      int column = pass * COLS + 2 * pair;
      transfers.push_back({results[row * width + column + 1], results[row * width + column]});
    end
  endfunction

endpackage
