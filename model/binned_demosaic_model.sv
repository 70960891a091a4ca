// ----------------------------------------------------------------------------
// binned_demosaic_model.sv
// Bit-exact reference model of the binned demosaic
// ----------------------------------------------------------------------------

package binned_demosaic_model;

  localparam int TAPS = 4;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [12:0]                    width;
    logic [12:0]                    height;
    logic                           cfa_x;
    logic                           cfa_y;
    logic [3:0]                     vertical_shift;
    logic [3:0]                     horizontal_shift;
    logic [3:0][7:0]                vertical_offsets;
    logic [3:0][7:0]                horizontal_offsets;
    logic [3:0][1:0][TAPS-1:0][9:0] vertical_kernels;
    logic [3:0][TAPS-1:0][9:0]      horizontal_kernels;
  } configuration_t;

  typedef logic [11:0] raw_frame_t [];
  typedef logic [35:0] rgb_frame_t [];

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic configuration_t default_configuration();
    configuration_t configuration;
    configuration                  = '0;
    configuration.width            = 13'd3840;
    configuration.height           = 13'd2160;
    configuration.vertical_shift   = 4'd4;
    configuration.horizontal_shift = 4'd4;
    for (int p = 0; p < 4; p++) begin
      configuration.vertical_kernels[p][0][2] = 10'd256;
      configuration.vertical_kernels[p][1][1] = 10'd256;
      configuration.horizontal_kernels[p][1]  = 10'd256;
    end
    return configuration;
  endfunction

  function automatic bit geometry_legal(int width, int height);
    return width % 2 == 0 && width >= 16 && width <= 4096 && height >= 11 && height <= 4096;
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint clamp_pixel(longint value);
    return value < 0 ? 0 : (value > 4095 ? 4095 : value);
  endfunction

  function automatic longint clamp_weight(longint value);
    return value < 0 ? 0 : (value > 16 ? 16 : value);
  endfunction

  function automatic int mirror(int index, int size);
    if (index < 0)
      return -index;
    if (index > size - 1)
      return 2 * (size - 1) - index;
    return index;
  endfunction

  function automatic int plane(int x, int y, logic cfa_x, logic cfa_y);
    return 2 * ((y & 1) ^ int'(cfa_y)) + ((x & 1) ^ int'(cfa_x));
  endfunction

  function automatic int weight_table(int index);
    return 1024 / (index + 1);
  endfunction

  function automatic longint reciprocal_table(int index);
    return ((longint'(1) << 24) / (128 + index) + 1) >> 1;
  endfunction

  // ==========================================================================
  // Steered polyphase sample
  // ==========================================================================

  // Samples are indexed by m + 2 for m = -2..2, two same-colour pixels apart.
  function automatic longint steered_sample(input longint sample [5], input longint cross_gradient,
                                            input int support_start, input longint kernel [TAPS],
                                            input int offset, input int shift);
    longint sum;
    longint programmed;
    longint linear;
    longint along_gradient;
    longint weight;
    int     step;
    int     neighbour;

    sum = 0;
    for (int i = 0; i < TAPS; i++)
      sum += kernel[i] * sample[support_start + i + 2];
    programmed = (sum + 128) >>> 8;

    step      = offset < 0 ? -offset : offset;
    neighbour = offset >= 0 ? 1 : -1;
    linear    = sample[2] + ((step * (sample[neighbour + 2] - sample[2]) + 128) >>> 8);

    along_gradient = magnitude(sample[3] - sample[1]);
    weight         = clamp_weight(8 + ((cross_gradient - along_gradient) >>> shift));

    return clamp_pixel(linear + ((weight * (programmed - linear) + 8) >>> 4));
  endfunction

  // ==========================================================================
  // Demosaic of one neighbourhood
  // ==========================================================================

  // Neighbourhood is indexed [dy + 2][dx + 2].
  function automatic longint green_estimate(input longint z [5][5], input int dx, input int dy);
    return (z[dy+2][dx+1] + z[dy+2][dx+3] + z[dy+1][dx+2] + z[dy+3][dx+2] + 2) >> 2;
  endfunction

  function automatic longint colour_difference(input longint z [5][5], input int dx, input int dy);
    return z[dy+2][dx+2] - green_estimate(z, dx, dy);
  endfunction

  function automatic logic [35:0] demosaic_pixel(input longint z [5][5], input int p);
    longint centre;
    longint estimate [4];
    longint activity [4];
    longint weight [4];
    longint vertical_curvature;
    longint horizontal_curvature;
    longint estimate_sum;
    longint numerator;
    longint denominator;
    longint correction;
    longint horizontal_pair;
    longint vertical_pair;
    longint diagonal_sum;
    longint red;
    longint green;
    longint blue;
    int     exponent;
    int     index;

    centre = z[2][2];

    // Gradient-weighted green
    vertical_curvature   = 2 * centre - z[0][2] - z[4][2];
    horizontal_curvature = 2 * centre - z[2][0] - z[2][4];
    estimate[0] = 4 * z[1][2] + vertical_curvature;
    estimate[1] = 4 * z[3][2] + vertical_curvature;
    estimate[2] = 4 * z[2][1] + horizontal_curvature;
    estimate[3] = 4 * z[2][3] + horizontal_curvature;
    activity[0] = magnitude(z[1][2] - z[3][2]) + magnitude(centre - z[0][2]);
    activity[1] = magnitude(z[1][2] - z[3][2]) + magnitude(centre - z[4][2]);
    activity[2] = magnitude(z[2][1] - z[2][3]) + magnitude(centre - z[2][0]);
    activity[3] = magnitude(z[2][1] - z[2][3]) + magnitude(centre - z[2][4]);

    estimate_sum = 0;
    denominator  = 0;
    for (int d = 0; d < 4; d++) begin
      weight[d]     = weight_table((activity[d] >> 4) > 63 ? 63 : int'(activity[d] >> 4));
      estimate_sum += estimate[d];
      denominator  += weight[d];
    end
    numerator = 0;
    for (int d = 0; d < 4; d++)
      numerator += weight[d] * (4 * estimate[d] - estimate_sum);

    exponent = 0;
    while ((denominator >> (exponent + 1)) != 0)
      exponent++;
    index      = int'(((denominator << (12 - exponent)) >> 5) & 127);
    correction = ((numerator >>> exponent) * reciprocal_table(index) + 32768) >>> 16;
    green      = clamp_pixel((estimate_sum + correction + 8) >>> 4);

    // Colour differences
    horizontal_pair = (colour_difference(z, -1, 0) + colour_difference(z, 1, 0) + 1) >>> 1;
    vertical_pair   = (colour_difference(z, 0, -1) + colour_difference(z, 0, 1) + 1) >>> 1;
    diagonal_sum    = colour_difference(z, -1, -1) + colour_difference(z, 1, -1)
                    + colour_difference(z, -1, 1) + colour_difference(z, 1, 1);

    case (p)
      0: begin
        red  = centre;
        blue = clamp_pixel(green + ((diagonal_sum + 2) >>> 2));
      end
      3: begin
        blue = centre;
        red  = clamp_pixel(green + ((diagonal_sum + 2) >>> 2));
      end
      1: begin
        green = centre;
        red   = clamp_pixel(centre + horizontal_pair);
        blue  = clamp_pixel(centre + vertical_pair);
      end
      default: begin
        green = centre;
        red   = clamp_pixel(centre + vertical_pair);
        blue  = clamp_pixel(centre + horizontal_pair);
      end
    endcase

    return {red[11:0], green[11:0], blue[11:0]};
  endfunction

  // ==========================================================================
  // Whole frame
  // ==========================================================================

  // Raw and output frames are indexed y * width + x.
  function automatic rgb_frame_t demosaic_frame(input configuration_t configuration,
                                                input raw_frame_t raw);
    rgb_frame_t result;
    longint     extended [];
    longint     vertical [];
    longint     gradient [];
    longint     horizontal [];
    longint     sample [5];
    longint     kernel [TAPS];
    longint     z [5][5];
    int         width;
    int         height;
    int         span;
    int         vertical_span;
    int         horizontal_span;
    int         p;
    int         t;
    int         side;
    int         support_start;
    int         offset;

    width           = int'(configuration.width);
    height          = int'(configuration.height);
    span            = width + 16;
    vertical_span   = width + 12;
    horizontal_span = width + 4;
    result          = new[width * height];
    extended        = new[span * (height + 12)];
    vertical        = new[5 * vertical_span];
    gradient        = new[5 * horizontal_span];
    horizontal      = new[5 * horizontal_span];

    // Mirrored frame, columns -8..width+7 and rows -6..height+5
    for (int y = -6; y < height + 6; y++)
      for (int x = -8; x < width + 8; x++)
        extended[(y + 6) * span + x + 8] = longint'(raw[mirror(y, height) * width + mirror(x, width)]);

    for (int r = 0; r < height; r++) begin

      // Vertical resampler, columns -6..width+5
      for (int k = -2; k <= 2; k++) begin
        t = r + k;
        for (int x = -6; x < width + 6; x++) begin
          p = plane(x, t, configuration.cfa_x, configuration.cfa_y);
          for (int m = -2; m <= 2; m++)
            sample[m + 2] = extended[(t + 2 * m + 6) * span + x + 8];
          offset = int'($signed(configuration.vertical_offsets[p]));
          if (k < 0 || (k == 0 && offset >= 0)) begin
            side          = 1;
            support_start = -1;
          end else begin
            side          = 0;
            support_start = -2;
          end
          for (int i = 0; i < TAPS; i++)
            kernel[i] = longint'($signed(configuration.vertical_kernels[p][side][i]));
          vertical[(k + 2) * vertical_span + x + 6] =
            steered_sample(sample,
                           magnitude(extended[(t + 6) * span + x + 10] - extended[(t + 6) * span + x + 6]),
                           support_start, kernel, offset, int'(configuration.vertical_shift));
        end
        for (int x = -2; x < width + 2; x++)
          gradient[(k + 2) * horizontal_span + x + 2] =
            magnitude(extended[(t + 8) * span + x + 8] - extended[(t + 4) * span + x + 8]);
      end

      // Horizontal resampler, columns -2..width+1
      for (int k = -2; k <= 2; k++) begin
        for (int x = -2; x < width + 2; x++) begin
          p = plane(x, r + k, configuration.cfa_x, configuration.cfa_y);
          for (int m = -2; m <= 2; m++)
            sample[m + 2] = vertical[(k + 2) * vertical_span + x + 2 * m + 6];
          offset        = int'($signed(configuration.horizontal_offsets[p]));
          support_start = offset >= 0 ? -1 : -2;
          for (int i = 0; i < TAPS; i++)
            kernel[i] = longint'($signed(configuration.horizontal_kernels[p][i]));
          horizontal[(k + 2) * horizontal_span + x + 2] =
            steered_sample(sample, gradient[(k + 2) * horizontal_span + x + 2],
                           support_start, kernel, offset, int'(configuration.horizontal_shift));
        end
      end

      // Demosaic
      for (int c = 0; c < width; c++) begin
        for (int dy = -2; dy <= 2; dy++)
          for (int dx = -2; dx <= 2; dx++)
            z[dy + 2][dx + 2] = horizontal[(dy + 2) * horizontal_span + c + dx + 2];
        result[r * width + c] = demosaic_pixel(z, plane(c, r, configuration.cfa_x, configuration.cfa_y));
      end

    end

    return result;
  endfunction

endpackage
