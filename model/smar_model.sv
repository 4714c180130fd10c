// Samarinda-MAR reference model

package smar_model_pkg;

  typedef struct {
    int vx;
    int vy;
  } vector_t;

  localparam int VX_LIMIT = 192;
  localparam int VY_LIMIT = 44;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  localparam string CANDIDATE_NAME [8] = '{"L", "L+update", "UR", "UR+update", "T0", "T1", "zero", "global"};

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int abs_int(int a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic vector_t clamp_vector(vector_t v);
    vector_t result;
    result.vx = clamp(v.vx, -VX_LIMIT, VX_LIMIT);
    result.vy = clamp(v.vy, -VY_LIMIT, VY_LIMIT);
    return result;
  endfunction

  function automatic vector_t make_vector(int vx, int vy);
    vector_t result;
    result.vx = vx;
    result.vy = vy;
    return result;
  endfunction

  function automatic vector_t add_vectors(vector_t a, vector_t b);
    return make_vector(a.vx + b.vx, a.vy + b.vy);
  endfunction

  function automatic vector_t unpack_vector(logic [15:0] raw);
    vector_t result;
    result.vx = int'(signed'(raw[8:0]));
    result.vy = int'(signed'(raw[15:9]));
    return result;
  endfunction

  function automatic logic [15:0] pack_vector(vector_t v);
    logic [8:0] vx;
    logic [6:0] vy;
    vx = v.vx[8:0];
    vy = v.vy[6:0];
    return {vy, vx};
  endfunction

  function automatic string vector_text(logic [15:0] raw);
    vector_t v;
    v = unpack_vector(raw);
    return $sformatf("(%0d,%0d)", v.vx, v.vy);
  endfunction

  function automatic vector_t update_vector(int entry);
    case (entry)
      0: return make_vector(1, 0);
      1: return make_vector(-1, 0);
      2: return make_vector(0, 1);
      3: return make_vector(0, -1);
      4: return make_vector(4, 0);
      5: return make_vector(-4, 0);
      6: return make_vector(0, 2);
      default: return make_vector(0, -2);
    endcase
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] s);
    return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
  endfunction

  class smar_model;

    // field configuration as the block takes it
    int blocks_per_row;
    int lines;
    int block_rows;
    int columns;
    bit no_prev;
    int penalty_spatial;
    int penalty_update;
    int penalty_temporal;
    int penalty_zero;
    int penalty_global;
    vector_t pan;
    int weight [16];

    // field data, pixels at line * columns + column
    logic [15:0] current [];
    logic [15:0] reference [];
    logic [15:0] previous_vectors [];
    logic [15:0] cleaned [];
    logic [15:0] vectors [];
    int block_error [];
    int winner_index [];

    // working copies of the reference planes
    local byte unsigned reference_luma [];
    local byte unsigned reference_chroma [];

    // decode the registers as a field start takes them
    function void configure(logic [31:0] field, logic [31:0] control, logic [31:0] penalty,
                            logic [31:0] global_vector, logic [31:0] weights [4]);
      blocks_per_row = (field[7:4] == 0) ? 16 : 16 * int'(field[7:4]);
      lines = (field[25:16] < 16) ? 16 : int'(field[25:16]);
      block_rows = (lines + 7) / 8;
      columns = 8 * blocks_per_row;
      no_prev = control[0];
      penalty_spatial = int'(penalty[7:0]);
      penalty_update = int'(penalty[15:8]);
      penalty_temporal = int'(penalty[23:16]);
      penalty_zero = int'(penalty[31:24]);
      pan = unpack_vector(global_vector[15:0]);
      penalty_global = int'(global_vector[23:16]);
      for (int k = 0; k < 16; k++) begin
        weight[k] = min_int(int'(weights[k / 4][8 * (k % 4) +: 5]), 16);
      end
    endfunction

    function int field_lines();
      return 8 * block_rows;
    endfunction

    // clamp a reference read into the field
    local function int reference_line(int l);
      return clamp(l, 0, lines - 1);
    endfunction

    local function int luma_sample(int c, int l);
      return int'(reference_luma[reference_line(l) * columns + clamp(c, 0, columns - 1)]);
    endfunction

    // keep the chroma kind of the column when clamping
    local function int chroma_sample(int c, int l);
      int column;
      if (c < 0) column = c & 1;
      else if (c > columns - 1) column = columns - 2 + (c & 1);
      else column = c;
      return int'(reference_chroma[reference_line(l) * columns + column]);
    endfunction

    local function int predict_luma(int c, int l, vector_t v);
      int ix, fx, iy, fy;
      int h0, h1;
      ix = v.vx >>> 2;
      fx = v.vx & 3;
      iy = v.vy >>> 2;
      fy = v.vy & 3;
      h0 = luma_sample(c + ix, l + iy) * (4 - fx) + luma_sample(c + ix + 1, l + iy) * fx;
      h1 = luma_sample(c + ix, l + iy + 1) * (4 - fx) + luma_sample(c + ix + 1, l + iy + 1) * fx;
      return (h0 * (4 - fy) + h1 * fy + 8) >>> 4;
    endfunction

    local function int predict_chroma(int c, int l, vector_t v);
      int jx, gx, iy, fy;
      int g0, g1;
      jx = v.vx >>> 3;
      gx = v.vx & 7;
      iy = v.vy >>> 2;
      fy = v.vy & 3;
      g0 = chroma_sample(c + 2 * jx, l + iy) * (8 - gx) + chroma_sample(c + 2 * jx + 2, l + iy) * gx;
      g1 = chroma_sample(c + 2 * jx, l + iy + 1) * (8 - gx) + chroma_sample(c + 2 * jx + 2, l + iy + 1) * gx;
      return (g0 * (4 - fy) + g1 * fy + 16) >>> 5;
    endfunction

    local function int current_luma(int c, int l);
      return int'(current[l * columns + c][7:0]);
    endfunction

    function int block_sad(int x, int r, vector_t v);
      int sad;
      sad = 0;
      for (int j = 0; j < 8; j++) begin
        int l;
        l = 8 * r + j;
        if (l >= lines) continue;
        for (int i = 0; i < 8; i++) begin
          int c;
          c = 8 * x + i;
          sad += abs_int(predict_luma(c, l, v) - current_luma(c, l));
        end
      end
      return sad;
    endfunction

    // compensate and blend one block with its winner
    local function void blend_block(int x, int r, vector_t v, int error);
      int e;
      e = min_int(error >>> 6, 15);
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          int c, l, p, q, yc, uc, d, w, y, u;
          c = 8 * x + i;
          l = 8 * r + j;
          p = predict_luma(c, l, v);
          q = predict_chroma(c, l, v);
          yc = int'(current[l * columns + c][7:0]);
          uc = int'(current[l * columns + c][15:8]);
          d = min_int(abs_int(p - yc) >>> 2, 15);
          w = min_int(weight[min_int(e + d, 15)], 16);
          y = (yc * (16 - w) + p * w + 8) >>> 4;
          u = (uc * (16 - w) + q * w + 8) >>> 4;
          cleaned[l * columns + c] = {u[7:0], y[7:0]};
        end
      end
    endfunction

    // process one field from current, reference and previous_vectors
    function void process();
      logic [15:0] lfsr;
      vector_t zero;
      zero = make_vector(0, 0);
      cleaned = new[field_lines() * columns];
      vectors = new[blocks_per_row * block_rows];
      block_error = new[blocks_per_row * block_rows];
      winner_index = new[blocks_per_row * block_rows];

      // pass the current field through without a previous field
      if (no_prev) begin
        for (int k = 0; k < field_lines() * columns; k++) cleaned[k] = current[k];
        for (int b = 0; b < blocks_per_row * block_rows; b++) begin
          vectors[b] = 16'h0000;
          block_error[b] = 0;
          winner_index[b] = 6;
        end
        return;
      end

      // split the reference into planes
      reference_luma = new[lines * columns];
      reference_chroma = new[lines * columns];
      for (int k = 0; k < lines * columns; k++) begin
        reference_luma[k] = reference[k][7:0];
        reference_chroma[k] = reference[k][15:8];
      end

      lfsr = LFSR_SEED;
      for (int r = 0; r < block_rows; r++) begin
        vector_t left;
        left = zero;
        for (int x = 0; x < blocks_per_row; x++) begin
          vector_t candidate [8];
          int penalty [8];
          vector_t upper_right;
          int best_cost, best_sad, best;

          // form the eight candidates
          upper_right = (r == 0 || x == blocks_per_row - 1) ? zero :
                        unpack_vector(vectors[(r - 1) * blocks_per_row + x + 1]);
          candidate[0] = left;
          candidate[1] = clamp_vector(add_vectors(left, update_vector(int'(lfsr[2:0]))));
          candidate[2] = upper_right;
          candidate[3] = clamp_vector(add_vectors(upper_right, update_vector(int'(lfsr[5:3]))));
          candidate[4] = (x >= blocks_per_row - 2) ? zero :
                         clamp_vector(unpack_vector(previous_vectors[r * blocks_per_row + x + 2]));
          candidate[5] = (r == block_rows - 1) ? zero :
                         clamp_vector(unpack_vector(previous_vectors[(r + 1) * blocks_per_row + x]));
          candidate[6] = zero;
          candidate[7] = clamp_vector(pan);
          penalty = '{penalty_spatial, penalty_update, penalty_spatial, penalty_update,
                      penalty_temporal, penalty_temporal, penalty_zero, penalty_global};
          lfsr = lfsr_step(lfsr);

          // keep the first lowest cost
          best = 0;
          best_cost = 0;
          best_sad = 0;
          for (int k = 0; k < 8; k++) begin
            int sad;
            sad = block_sad(x, r, candidate[k]);
            if (k == 0 || sad + penalty[k] < best_cost) begin
              best = k;
              best_cost = sad + penalty[k];
              best_sad = sad;
            end
          end

          vectors[r * blocks_per_row + x] = pack_vector(candidate[best]);
          block_error[r * blocks_per_row + x] = best_sad;
          winner_index[r * blocks_per_row + x] = best;
          blend_block(x, r, candidate[best], best_sad);
          left = candidate[best];
        end
      end
    endfunction

  endclass

endpackage
