// ---------------------------------------------------------------------------
// vfu_scene.sv
// Camera frames, synthetic scene and beat encoding
// ---------------------------------------------------------------------------

package vfu_scene;

  import vfu_reference::*;

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  // The bench draws from its own generator so that every simulator gives the
  // same traffic for one seed.
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      return limit <= 1 ? 0 : int'(value[62:31] % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real fraction();
      bit [63:0] value = next();
      return real'(value[52:1]) / 4503599627370496.0;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Beat encoding
  // -------------------------------------------------------------------------

  function automatic bit [159:0] pixel_bits(int evidence[CLASSES], int depth, int u, int v);
    bit [159:0] pixel = '0;
    for (int c = 0; c < CLASSES; c++)
      pixel[8 * c +: 8] = evidence[c][7:0];
    pixel[135:120] = depth[15:0];
    pixel[147:136] = u[11:0];
    pixel[159:148] = v[11:0];
    return pixel;
  endfunction

  function automatic void class_evidence(int label, int strength, output int evidence[CLASSES]);
    for (int c = 0; c < CLASSES; c++)
      evidence[c] = c == label ? strength : -strength / 2;
  endfunction

  function automatic int clip8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Camera
  // -------------------------------------------------------------------------

  class camera;
    real rotation[9];
    real position[3];
    real fx;
    real fy;
    real cx;
    real cy;
    int  frame;
    bit [319:0] header;
    frame_geometry geometry;

    function new();
      foreach (rotation[i])
        rotation[i] = (i % 4 == 0) ? 1.0 : 0.0;
      foreach (position[i])
        position[i] = 0.0;
      fx = 256.0;
      fy = 256.0;
      cx = 768.0;
      cy = 768.0;
      frame = 0;
      header = '0;
      geometry = null;
    endfunction

    // Forward along yaw and pitch, with world z up and the image y axis down
    function void look(real yaw, real pitch);
      real forward[3];
      real right[3];
      real down[3];
      forward[0] = $cos(pitch) * $cos(yaw);
      forward[1] = $cos(pitch) * $sin(yaw);
      forward[2] = -$sin(pitch);
      right[0] = $sin(yaw);
      right[1] = -$cos(yaw);
      right[2] = 0.0;
      down[0] = forward[1] * right[2] - forward[2] * right[1];
      down[1] = forward[2] * right[0] - forward[0] * right[2];
      down[2] = forward[0] * right[1] - forward[1] * right[0];
      for (int i = 0; i < 3; i++) begin
        rotation[3 * i] = right[i];
        rotation[3 * i + 1] = down[i];
        rotation[3 * i + 2] = forward[i];
      end
    endfunction

    function void place(real x, real y, real z);
      position[0] = x;
      position[1] = y;
      position[2] = z;
    endfunction

    function bit [319:0] build(int frame_number, bit [23:0] reserved = '0);
      bit [319:0] bits = '0;
      frame = frame_number;
      for (int i = 0; i < 9; i++) begin
        int r = $rtoi(rotation[i] * 16384.0 + (rotation[i] < 0 ? -0.5 : 0.5));
        if (r > 32767)
          r = 32767;
        if (r < -32768)
          r = -32768;
        bits[16 * i +: 16] = r[15:0];
      end
      for (int i = 0; i < 3; i++) begin
        longint t = $rtoi(position[i] * 1024.0 + (position[i] < 0 ? -0.5 : 0.5));
        bits[144 + 24 * i +: 24] = t[23:0];
      end
      bits[231:216] = 16'($rtoi(1048576.0 / fx + 0.5));
      bits[247:232] = 16'($rtoi(1048576.0 / fy + 0.5));
      bits[263:248] = 16'($rtoi(cx * 16.0 + 0.5));
      bits[279:264] = 16'($rtoi(cy * 16.0 + 0.5));
      bits[295:280] = frame_number[15:0];
      bits[319:296] = reserved;
      header = bits;
      geometry = new(bits);
      return bits;
    endfunction

    // World direction of a pixel, scaled to unit camera depth
    function void direction(real u, real v, output real world[3]);
      real local_x = (u - cx) / fx;
      real local_y = (v - cy) / fy;
      for (int i = 0; i < 3; i++)
        world[i] = rotation[3 * i] * local_x + rotation[3 * i + 1] * local_y + rotation[3 * i + 2];
    endfunction

    // Pixel and depth whose hit lands in a given voxel, by the fixed-point model
    function bit aim(int x, int y, int z, output int u, output int v, output int depth);
      real offset[3];
      real relative[3];
      int u0;
      int v0;
      int d0;
      offset[0] = x + 0.5 - position[0];
      offset[1] = y + 0.5 - position[1];
      offset[2] = z + 0.5 - position[2];
      for (int j = 0; j < 3; j++)
        relative[j] = rotation[j] * offset[0] + rotation[3 + j] * offset[1] + rotation[6 + j] * offset[2];
      u = 0;
      v = 0;
      depth = 0;
      if (relative[2] < 1.0)
        return 0;
      u0 = $rtoi(cx + fx * relative[0] / relative[2] + 0.5);
      v0 = $rtoi(cy + fy * relative[1] / relative[2] + 0.5);
      d0 = $rtoi(relative[2] * 256.0 + 0.5);
      for (int radius = 0; radius <= 3; radius++)
        for (int du = -radius; du <= radius; du++)
          for (int dv = -radius; dv <= radius; dv++)
            for (int dd = -4 * radius; dd <= 4 * radius; dd++) begin
              longint p[3];
              int cu = u0 + du;
              int cv = v0 + dv;
              int cd = d0 + 32 * dd;
              if (cu < 0 || cu > 4095 || cv < 0 || cv > 4095 || cd < 1 || cd > 65535)
                continue;
              geometry.hit_point(cu, cv, cd, p);
              if ((p[0] >>> 10) == x && (p[1] >>> 10) == y && (p[2] >>> 10) == z) begin
                u = cu;
                v = cv;
                depth = cd;
                return 1;
              end
            end
      return 0;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Scene of a floor, walls and boxes
  // -------------------------------------------------------------------------

  class scene;
    real room_low[3];
    real room_high[3];
    real box_low[8][3];
    real box_high[8][3];
    int  box_label[8];
    int  boxes;
    random_source noise;

    function new(longint seed);
      noise = new(seed);
      boxes = 0;
      room_low[0] = 900.0;
      room_low[1] = 900.0;
      room_low[2] = 40.0;
      room_high[0] = 1900.0;
      room_high[1] = 1140.0;
      room_high[2] = 200.0;
    endfunction

    function void set_room(real x0, real y0, real z0, real x1, real y1, real z1);
      room_low[0] = x0;
      room_low[1] = y0;
      room_low[2] = z0;
      room_high[0] = x1;
      room_high[1] = y1;
      room_high[2] = z1;
    endfunction

    function void add_box(real x0, real y0, real z0, real x1, real y1, real z1, int label);
      box_low[boxes][0] = x0;
      box_low[boxes][1] = y0;
      box_low[boxes][2] = z0;
      box_high[boxes][0] = x1;
      box_high[boxes][1] = y1;
      box_high[boxes][2] = z1;
      box_label[boxes] = label;
      boxes++;
    endfunction

    // Distance along the ray to the first surface, and its class
    function real cast(real origin[3], real toward[3], output int label);
      real nearest = 1.0e9;
      label = -1;

      // room walls seen from inside; the ceiling gives no return
      for (int i = 0; i < 3; i++) begin
        real reach;
        if (toward[i] > 1.0e-9)
          reach = (room_high[i] - origin[i]) / toward[i];
        else if (toward[i] < -1.0e-9)
          reach = (room_low[i] - origin[i]) / toward[i];
        else
          continue;
        if (reach > 0.0 && reach < nearest) begin
          nearest = reach;
          if (i == 2)
            label = toward[i] < 0.0 ? 1 : -1;
          else if (i == 1)
            label = toward[i] < 0.0 ? 2 : 3;
          else
            label = 4;
        end
      end

      for (int b = 0; b < boxes; b++) begin
        real enter = 0.0;
        real leave = 1.0e9;
        int  face = -1;
        for (int i = 0; i < 3; i++) begin
          if (toward[i] > 1.0e-9 || toward[i] < -1.0e-9) begin
            real first = (box_low[b][i] - origin[i]) / toward[i];
            real second = (box_high[b][i] - origin[i]) / toward[i];
            if (first > second) begin
              real swap = first;
              first = second;
              second = swap;
            end
            if (first > enter) begin
              enter = first;
              face = i;
            end
            if (second < leave)
              leave = second;
          end
          else if (origin[i] < box_low[b][i] || origin[i] > box_high[b][i])
            leave = -1.0;
        end
        if (face >= 0 && enter <= leave && enter < nearest) begin
          nearest = enter;
          label = box_label[b];
        end
      end
      return nearest;
    endfunction

    function bit [159:0] pixel(camera view, int u, int v);
      real toward[3];
      int  label;
      real reach;
      int  depth = 0;
      int  evidence[CLASSES];
      view.direction(real'(u), real'(v), toward);
      reach = cast(view.position, toward, label);
      if (label >= 0 && reach * 256.0 < 65535.0)
        depth = $rtoi(reach * 256.0 + 0.5);
      for (int c = 0; c < CLASSES; c++) begin
        int base = c == label ? 30 : -12;
        evidence[c] = clip8(base + noise.between(-9, 9));
      end
      return pixel_bits(evidence, depth, u, v);
    endfunction
  endclass

endpackage
