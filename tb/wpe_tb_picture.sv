// ==========================================================================
// wpe_tb_picture.sv : test pictures served by the reference cache model
// ==========================================================================

`timescale 1ns / 1ps

package wpe_tb_picture;

  typedef enum int {
    PICTURE_WORKLOAD = 0,
    PICTURE_SCENECUT = 1,
    PICTURE_FLAT     = 2
  } picture_t;

  // --------------------------------------------------------------------------
  // Base functions
  // --------------------------------------------------------------------------

  // Arguments wrap as 32-bit two's complement, so negative coordinates need
  // no special case.
  function automatic int tri_wave(logic [31:0] t);
    int m;
    m = int'(t[7:0]);
    return (m < 128) ? m : 255 - m;
  endfunction

  function automatic int hash(int x, int y, int k);
    logic [31:0] v;
    v = 32'(x) * 32'd2654435761 + 32'(y) * 32'd40503 + 32'(k) * 32'd97;
    return int'(v >> 27);
  endfunction

  function automatic int base_y(int x, int y);
    return 2 * (tri_wave(3 * x + y) + tri_wave(x + 5 * y) + tri_wave(2 * x + 3 * y))
           + hash(x, y, 0);
  endfunction

  function automatic int base_cb(int x, int y);
    return 256 + tri_wave(2 * x + y) + hash(x, y, 1);
  endfunction

  function automatic int base_cr(int x, int y);
    return 384 + tri_wave(x + 2 * y) + hash(x, y, 2);
  endfunction

  function automatic int min_1023(int v);
    return (v > 1023) ? 1023 : v;
  endfunction

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  // One 10-bit sample at quadrant column x and row y. Kind 0 is reference
  // ref_index, kind 1 the current picture.
  function automatic int sample(picture_t picture, int kind, int quadrant, int ref_index,
                                int comp, int x, int y);
    int width;
    int px;
    int py;
    width = (comp == 0) ? 1920 : 960;
    if (x < 0) x = 0;
    if (x > width - 1) x = width - 1;
    if (y < 0) y = 0;
    if (y > 1079) y = 1079;
    px = x + width * (quadrant % 2);
    py = y + 1080 * (quadrant / 2);

    if (kind == 0) begin
      if (picture == PICTURE_FLAT) return 512;
      case (comp)
        0:       return base_y(px + 4 * ref_index, py);
        1:       return base_cb(px + 2 * ref_index, py);
        default: return base_cr(px + 2 * ref_index, py);
      endcase
    end

    case (comp)
      0: begin
        if (picture == PICTURE_SCENECUT)
          return 2 * (tri_wave(7 * px + 2 * py) + tri_wave(3 * px + 11 * py)) + hash(px, py, 5);
        return min_1023(((base_y(px - 3, py + 2) * 7) >> 3) + 24 + (hash(px, py, 3) >> 2));
      end
      1:       return min_1023(base_cb(px - 1, py + 2) + (hash(px, py, 4) >> 3));
      default: return min_1023(base_cr(px - 1, py + 2) + (hash(px, py, 4) >> 3));
    endcase
  endfunction

endpackage
