// ---------------------------------------------------------------------------
// vfu_reference.sv
// Reference model of the voxel fusion function
// ---------------------------------------------------------------------------

package vfu_reference;

  localparam int CLASSES = 15;

  // -------------------------------------------------------------------------
  // Configuration snapshot
  // -------------------------------------------------------------------------

  class snapshot;
    int carve_n;
    int free_class;
    int free_step;
    int clamp_low;
    int clamp_high;

    function new(bit [31:0] carve = 32'h0000_0807, bit [31:0] clamp = 32'h0000_7F80);
      carve_n    = int'(carve[2:0]);
      free_class = int'(carve[7:4]);
      free_step  = int'($signed(carve[15:8]));
      clamp_low  = int'($signed(clamp[7:0]));
      clamp_high = int'($signed(clamp[15:8]));
    endfunction

    function bit same(snapshot other);
      return carve_n == other.carve_n && free_class == other.free_class &&
             free_step == other.free_step && clamp_low == other.clamp_low &&
             clamp_high == other.clamp_high;
    endfunction

    function string text();
      return $sformatf("N %0d free class %0d step %0d clamp %0d..%0d",
                       carve_n, free_class, free_step, clamp_low, clamp_high);
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Fixed-point helpers
  // -------------------------------------------------------------------------

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic bit inside_window(longint wx, longint wy, longint wz);
    return wx >= 0 && wx < 4096 && wy >= 0 && wy < 4096 && wz >= 0 && wz < 512;
  endfunction

  // Key of a voxel inside the window
  function automatic bit [32:0] voxel_key(longint wx, longint wy, longint wz);
    bit [11:0] x = wx[11:0];
    bit [11:0] y = wy[11:0];
    bit [8:0]  z = wz[8:0];
    return {z[8:1], y[11:1], x[11:1], z[0], y[0], x[0]};
  endfunction

  function automatic bit [29:0] brick_of(bit [32:0] key);
    return key[32:3];
  endfunction

  function automatic string voxel_text(bit [32:0] key);
    int x = {key[13:3], key[0]};
    int y = {key[24:14], key[1]};
    int z = {key[32:25], key[2]};
    return $sformatf("voxel (%0d, %0d, %0d) key 0x%09h", x, y, z, key);
  endfunction

  function automatic string brick_text(bit [29:0] brick);
    return $sformatf("brick (%0d, %0d, %0d)", brick[10:0], brick[21:11], brick[29:22]);
  endfunction

  // -------------------------------------------------------------------------
  // Brick hash
  // -------------------------------------------------------------------------

  function automatic bit [10:0] hash_mix(bit [29:0] brick);
    int bx = brick[10:0];
    int by = brick[21:11];
    int bz = brick[29:22];
    int m  = (bx + 5 * by + 9 * bz) % 2048;
    return m[10:0];
  endfunction

  function automatic int slice_of(bit [29:0] brick);
    bit [10:0] m = hash_mix(brick);
    return int'(m[2:0]);
  endfunction

  function automatic int lane_of(bit [29:0] brick);
    bit [10:0] m = hash_mix(brick);
    return int'(m[3]);
  endfunction

  function automatic int set_of(bit [29:0] brick);
    bit [10:0] m = hash_mix(brick);
    return int'({m[6:4], brick[14:11]});
  endfunction

  function automatic bit [19:0] tag_of(bit [29:0] brick);
    bit [10:0] m = hash_mix(brick);
    return {m[3], m[10:7], brick[21:15], brick[29:22]};
  endfunction

  // Brick with a given slice, lane and set, near a brick coordinate
  function automatic bit [29:0] brick_in(int slice, int lane, int set, int bx_near, int by_near, int bz);
    int by = (by_near & ~15) | (set & 15);
    int target = slice + 8 * lane + 16 * (set >> 4);
    int bx;
    for (int step = 0; step < 2048; step++) begin
      bx = (bx_near + step) % 2048;
      if ((bx + 5 * by + 9 * bz) % 128 == target)
        break;
    end
    return {bz[7:0], by[10:0], bx[10:0]};
  endfunction

  // -------------------------------------------------------------------------
  // Voxel words
  // -------------------------------------------------------------------------

  function automatic bit [127:0] fresh_word(bit [29:0] brick, int bank);
    bit [31:0] coord = {2'b00, brick[29:22], brick[21:11], brick[10:0]};
    bit [127:0] word = '0;
    word[127:124] = coord[4 * bank +: 4];
    return word;
  endfunction

  function automatic bit [3:0] label_of(bit [127:0] word);
    int best = 0;
    for (int c = 1; c < CLASSES; c++)
      if ($signed(word[8 * c +: 8]) > $signed(word[8 * best +: 8]))
        best = c;
    return best[3:0];
  endfunction

  function automatic int logodds_of(bit [127:0] word, int c);
    return int'($signed(word[8 * c +: 8]));
  endfunction

  // -------------------------------------------------------------------------
  // Update of one voxel, coalesced within a beat
  // -------------------------------------------------------------------------

  class update_entry;
    int         beat;
    bit [32:0]  key;
    bit [1:0]   hits;
    bit [1:0]   carve_pixels;
    int         carves;
    int         increment[CLASSES];
    int         clamp_low;
    int         clamp_high;

    // label and value under the running lifetime hypothesis
    int         predicted_label;
    int         predicted_value;

    // result seen at the port
    bit         observed;
    bit         observed_fresh;
    int         observed_label;
    int         observed_value;
    string      observed_where;

    // outcomes allowed once the brick's lifetime is known
    bit         resolved;
    bit [12:0]  expected[$];

    function new(int beat_number, bit [32:0] voxel);
      beat = beat_number;
      key = voxel;
      hits = 0;
      carve_pixels = 0;
      carves = 0;
      foreach (increment[c])
        increment[c] = 0;
      clamp_low = -128;
      clamp_high = 127;
      predicted_label = 0;
      predicted_value = 0;
      observed = 0;
      observed_fresh = 0;
      observed_label = 0;
      observed_value = 0;
      observed_where = "";
      resolved = 0;
    endfunction

    function bit [127:0] apply(bit [127:0] word);
      bit [127:0] result = word;
      for (int c = 0; c < CLASSES; c++) begin
        int value = logodds_of(word, c) + increment[c];
        if (value < clamp_low)
          value = clamp_low;
        if (value > clamp_high)
          value = clamp_high;
        result[8 * c +: 8] = value[7:0];
      end
      result[123:120] = label_of(result);
      return result;
    endfunction

    function string source_text();
      string text = $sformatf("beat %0d", beat);
      if (hits != 0)
        text = {text, $sformatf(" hit of pixel mask %b", hits)};
      if (carves != 0)
        text = {text, $sformatf(" carve x%0d", carves)};
      return text;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Lifted pixel
  // -------------------------------------------------------------------------

  class pixel_path;
    bit        hit;
    bit        hit_inside;
    bit [32:0] hit_key;
    longint    hit_voxel[3];
    bit [32:0] samples[$];
    int        outside;

    function new();
      hit = 0;
      hit_inside = 0;
      hit_key = 0;
      foreach (hit_voxel[i])
        hit_voxel[i] = 0;
      outside = 0;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Per-frame geometry
  // -------------------------------------------------------------------------

  class frame_geometry;
    longint a[3];
    longint b[3];
    longint c[3];
    longint t[3];
    int     frame;

    function new(bit [319:0] header);
      longint r[9];
      longint ifx = header[231:216];
      longint ify = header[247:232];
      longint cx = header[263:248];
      longint cy = header[279:264];
      for (int i = 0; i < 9; i++)
        r[i] = $signed(header[16 * i +: 16]);
      for (int i = 0; i < 3; i++)
        t[i] = $signed(header[144 + 24 * i +: 24]);
      for (int i = 0; i < 3; i++) begin
        a[i] = sat16((r[3 * i] * ifx) >>> 12);
        b[i] = sat16((r[3 * i + 1] * ify) >>> 12);
        c[i] = sat16((r[3 * i + 2] >>> 1) - ((cx * a[i]) >>> 13) - ((cy * b[i]) >>> 13));
      end
      frame = int'(header[295:280]);
    endfunction

    function void ray(int u, int v, output longint q[3]);
      for (int i = 0; i < 3; i++)
        q[i] = sat16((longint'(u) * a[i] + longint'(v) * b[i] + (c[i] <<< 9)) >>> 9);
    endfunction

    function void hit_point(int u, int v, int depth, output longint p[3]);
      longint q[3];
      ray(u, v, q);
      for (int i = 0; i < 3; i++)
        p[i] = t[i] + ((longint'(depth) * q[i]) >>> 11);
    endfunction

    function void sample_voxel(int u, int v, int depth, int k, output longint w[3]);
      longint q[3];
      ray(u, v, q);
      for (int i = 0; i < 3; i++)
        w[i] = (t[i] + ((longint'(depth) * q[i]) >>> 11) - ((longint'(k) * q[i]) >>> 3)) >>> 10;
    endfunction

    function pixel_path lift(int u, int v, int depth, int carve_n);
      pixel_path path = new();
      longint q[3];
      longint p[3];
      longint w[3];
      longint previous[3];
      if (depth == 0)
        return path;
      ray(u, v, q);
      for (int i = 0; i < 3; i++) begin
        p[i] = t[i] + ((longint'(depth) * q[i]) >>> 11);
        w[i] = p[i] >>> 10;
        path.hit_voxel[i] = w[i];
        previous[i] = w[i];
      end
      path.hit = 1;
      path.hit_inside = inside_window(w[0], w[1], w[2]);
      if (path.hit_inside)
        path.hit_key = voxel_key(w[0], w[1], w[2]);
      else
        path.outside++;

      for (int k = 1; k <= carve_n; k++) begin
        longint s[3];
        bit repeat_voxel;
        bit beyond;
        if (depth < (k + 1) * 256)
          break;
        for (int i = 0; i < 3; i++)
          s[i] = (p[i] - ((longint'(k) * q[i]) >>> 3)) >>> 10;
        repeat_voxel = (s[0] == w[0] && s[1] == w[1] && s[2] == w[2]) ||
                       (s[0] == previous[0] && s[1] == previous[1] && s[2] == previous[2]);
        beyond = !inside_window(s[0], s[1], s[2]);
        for (int i = 0; i < 3; i++)
          previous[i] = s[i];
        if (beyond && !repeat_voxel)
          path.outside++;
        if (!repeat_voxel && !beyond)
          path.samples.push_back(voxel_key(s[0], s[1], s[2]));
      end
      return path;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Expected outcome of one input beat
  // -------------------------------------------------------------------------

  class beat_record;
    int          number;
    bit          header;
    bit          last;
    bit [15:0]   frame;
    bit          probe;
    bit          valid[2];
    bit          dropped[2];
    bit [32:0]   key[2];
    update_entry hit[2];
    update_entry entries[$];
    int          updates;
    bit          split;
    int          outside;
    longint      accepted_cycle;
    bit          stalled;
    bit [95:0]   seen;

    function new(int beat_number);
      number = beat_number;
      header = 0;
      last = 0;
      frame = 0;
      probe = 0;
      for (int p = 0; p < 2; p++) begin
        valid[p] = 0;
        dropped[p] = 0;
        key[p] = 0;
        hit[p] = null;
      end
      updates = 0;
      split = 0;
      outside = 0;
      accepted_cycle = 0;
      stalled = 0;
      seen = '0;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Update history of one brick coordinate
  // -------------------------------------------------------------------------

  // The replacement policy is not modelled. A brick keeps every update since
  // its last settled eviction, and starts lists the places where its current
  // lifetime may have begun. Saturated values can make two cuts give the same
  // evicted words, so every such cut stays a candidate until a later eviction
  // or a result rules it out.
  class brick_history;
    bit [29:0]   brick;
    update_entry updates[$];
    int          starts[$];
    int          running_start;
    bit [127:0]  running[8];

    function new(bit [29:0] coordinate);
      brick = coordinate;
      starts.push_back(0);
      running_start = 0;
      for (int b = 0; b < 8; b++)
        running[b] = fresh_word(brick, b);
    endfunction

    function int index_of(update_entry entry);
      for (int i = updates.size() - 1; i >= 0; i--)
        if (updates[i] == entry)
          return i;
      return -1;
    endfunction

    function void predict(update_entry entry);
      int position = entry.key[2:0];
      running[position] = entry.apply(running[position]);
      entry.predicted_label = label_of(running[position]);
      entry.predicted_value = logodds_of(running[position], entry.predicted_label);
    endfunction

    function void append(update_entry entry);
      updates.push_back(entry);
      predict(entry);
    endfunction

    // Restart the running hypothesis at a new lifetime start
    function void rebase(int start);
      running_start = start;
      for (int b = 0; b < 8; b++)
        running[b] = fresh_word(brick, b);
      for (int i = start; i < updates.size(); i++)
        predict(updates[i]);
    endfunction

    function int earliest_start();
      int least = starts[0];
      foreach (starts[i])
        if (starts[i] < least)
          least = starts[i];
      return least;
    endfunction

    function int latest_start();
      int most = starts[0];
      foreach (starts[i])
        if (starts[i] > most)
          most = starts[i];
      return most;
    endfunction

    // Label and value of one voxel after updates first..last from a fresh brick
    function void voxel_state(int first, int last, int position, output int label, output int value);
      bit [127:0] word = fresh_word(brick, position);
      for (int i = first; i <= last; i++)
        if (updates[i].key[2:0] == position)
          word = updates[i].apply(word);
      label = label_of(word);
      value = logodds_of(word, label);
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Whole-block model
  // -------------------------------------------------------------------------

  class fusion_model;
    brick_history  histories[bit [29:0]];
    frame_geometry geometry;
    snapshot       delivered;
    snapshot       in_force;
    int            errors;
    int            error_limit;
    int            beats;
    int            pixel_beats;
    int            split_beats;
    longint        outside;
    int            evictions;

    // flush markers, each known to lie between beats low and high
    int            marker_low[$];
    int            marker_high[$];

    function new();
      geometry = null;
      delivered = new();
      in_force = new();
      errors = 0;
      error_limit = 8;
      beats = 0;
      pixel_beats = 0;
      split_beats = 0;
      outside = 0;
      evictions = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL %s", text);
    endfunction

    // Core reset: the map empties and the pose is lost
    function void reset_core();
      histories.delete();
      geometry = null;
      outside = 0;
      marker_low.delete();
      marker_high.delete();
    endfunction

    // Beats below low were accepted before the marker, and beats from high on
    // after it
    function void place_marker(int low, int high);
      marker_low.push_back(low);
      marker_high.push_back(high);
    endfunction

    // Marker that certainly lies between two beats, or -1
    function int marker_between(int first, int last);
      foreach (marker_low[i])
        if (first < marker_low[i] && last >= marker_high[i])
          return i;
      return -1;
    endfunction

    function string marker_text(int marker);
      if (marker_low[marker] == marker_high[marker])
        return $sformatf("the flush marker after beat %0d", marker_low[marker] - 1);
      return $sformatf("the flush marker between beats %0d and %0d", marker_low[marker] - 1,
                       marker_high[marker]);
    endfunction

    function void deliver(snapshot value);
      delivered = value;
    endfunction

    // -----------------------------------------------------------------------
    // Input side
    // -----------------------------------------------------------------------

    function beat_record accept(bit [319:0] data, bit user, bit last, bit probe = 0);
      beat_record record = new(beats);
      beats++;
      record.header = user;
      record.last = last;
      record.probe = probe;
      if (user) begin
        geometry = new(data);
        in_force = delivered;
        record.frame = data[295:280];
        return record;
      end
      pixel_beats++;
      form_updates(record, data);
      return record;
    endfunction

    function void form_updates(beat_record record, bit [319:0] data);
      pixel_path   paths[2];
      update_entry list[$];
      int          lane_load[16];
      int          depth[2];

      for (int p = 0; p < 2; p++) begin
        bit [159:0] pixel = data[160 * p +: 160];
        depth[p] = pixel[135:120];
        if (geometry == null) begin
          paths[p] = new();
          record.dropped[p] = depth[p] != 0;
        end
        else begin
          paths[p] = geometry.lift(pixel[147:136], pixel[159:148], depth[p], in_force.carve_n);
          record.dropped[p] = paths[p].hit && !paths[p].hit_inside;
          record.outside += paths[p].outside;
        end
        record.valid[p] = paths[p].hit && paths[p].hit_inside;
        record.key[p] = record.valid[p] ? paths[p].hit_key : '0;
      end
      outside += record.outside;

      // hits first, then samples in order of k
      for (int p = 0; p < 2; p++)
        if (record.valid[p]) begin
          update_entry entry = find_or_add(list, record.number, paths[p].hit_key);
          entry.hits[p] = 1;
          record.hit[p] = entry;
        end
      for (int p = 0; p < 2; p++)
        foreach (paths[p].samples[k]) begin
          update_entry entry = find_or_add(list, record.number, paths[p].samples[k]);
          entry.carves++;
          entry.carve_pixels[p] = 1;
        end

      foreach (lane_load[i])
        lane_load[i] = 0;
      foreach (list[i]) begin
        update_entry entry = list[i];
        bit [29:0] brick = brick_of(entry.key);
        for (int c = 0; c < CLASSES; c++) begin
          int sum = 0;
          for (int p = 0; p < 2; p++)
            if (entry.hits[p])
              sum += int'($signed(data[160 * p + 8 * c +: 8]));
          if (c == in_force.free_class)
            sum += entry.carves * in_force.free_step;
          entry.increment[c] = sum;
        end
        entry.clamp_low = in_force.clamp_low;
        entry.clamp_high = in_force.clamp_high;
        lane_load[2 * slice_of(brick) + (vfu_pkg::LANES == 2 ? lane_of(brick) : 0)]++;
        record.entries.push_back(entry);
        if (!record.probe)
          history_of(brick).append(entry);
      end
      record.updates = list.size();
      foreach (lane_load[i])
        if (lane_load[i] > 4)
          record.split = 1;
      if (record.split)
        split_beats++;
    endfunction

    function update_entry find_or_add(ref update_entry list[$], input int beat, input bit [32:0] key);
      update_entry entry;
      foreach (list[i])
        if (list[i].key == key)
          return list[i];
      entry = new(beat, key);
      list.push_back(entry);
      return entry;
    endfunction

    function brick_history history_of(bit [29:0] brick);
      if (!histories.exists(brick))
        histories[brick] = new(brick);
      return histories[brick];
    endfunction

    // -----------------------------------------------------------------------
    // Result side
    // -----------------------------------------------------------------------

    function void check_result(beat_record record, bit [95:0] data, bit user, bit last);
      string where = $sformatf("result of beat %0d", record.number);
      if (user !== record.header)
        fail($sformatf("%s: res_tuser expected %0b seen %0b", where, record.header, user));
      if (last !== record.last)
        fail($sformatf("%s: res_tlast expected %0b seen %0b", where, record.last, last));
      if (record.header) begin
        if (data !== {80'b0, record.frame})
          fail($sformatf("%s: header echo expected frame %0d seen 0x%024h", where, record.frame, data));
        return;
      end
      if (record.probe)
        return;
      for (int p = 0; p < 2; p++)
        check_pixel(record, p, data[48 * p +: 48]);
    endfunction

    function void check_pixel(beat_record record, int p, bit [47:0] seen);
      string where = $sformatf("beat %0d pixel %0d", record.number, p);
      bit seen_valid = seen[45];
      bit seen_fresh = seen[46];
      bit seen_dropped = seen[47];
      int seen_label = seen[36:33];
      int seen_value = int'($signed(seen[44:37]));
      if (seen_valid !== record.valid[p]) begin
        fail($sformatf("%s: valid expected %0b seen %0b (%s)", where, record.valid[p], seen_valid,
                       record.valid[p] ? voxel_text(record.key[p]) : "no hit in the window"));
        return;
      end
      if (seen_dropped !== record.dropped[p])
        fail($sformatf("%s: dropped expected %0b seen %0b", where, record.dropped[p], seen_dropped));
      if (seen[32:0] !== record.key[p]) begin
        fail($sformatf("%s: key expected 0x%09h seen 0x%09h", where, record.key[p], seen[32:0]));
        return;
      end
      if (!record.valid[p]) begin
        if (seen[44:33] != 0)
          fail($sformatf("%s: label and value expected 0 without a valid hit, seen label %0d value %0d",
                         where, seen_label, seen_value));
        return;
      end
      check_hit(record.hit[p], where, seen_fresh, seen_label, seen_value);
    endfunction

    function void check_hit(update_entry entry, string where, bit fresh, int label, int value);
      brick_history history;
      int index;
      int crossed;
      string place = $sformatf("%s %s", where, voxel_text(entry.key));

      // both pixels of a coalesced hit show one outcome
      if (entry.observed) begin
        if (fresh != entry.observed_fresh || label != entry.observed_label || value != entry.observed_value)
          fail($sformatf("%s: differs from %s, the same coalesced update (fresh %0b label %0d value %0d against %0b %0d %0d)",
                         place, entry.observed_where, fresh, label, value,
                         entry.observed_fresh, entry.observed_label, entry.observed_value));
        return;
      end
      entry.observed = 1;
      entry.observed_fresh = fresh;
      entry.observed_label = label;
      entry.observed_value = value;
      entry.observed_where = where;

      // lifetime already settled by an eviction
      if (entry.resolved) begin
        bit [12:0] outcome = {fresh, label[3:0], value[7:0]};
        foreach (entry.expected[i])
          if (entry.expected[i] == outcome)
            return;
        fail($sformatf("%s: expected fresh %0b label %0d value %0d seen fresh %0b label %0d value %0d",
                       place, entry.expected[0][12], entry.expected[0][11:8],
                       int'($signed(entry.expected[0][7:0])), fresh, label, value));
        return;
      end

      history = histories.exists(brick_of(entry.key)) ? histories[brick_of(entry.key)] : null;
      index = history == null ? -1 : history.index_of(entry);
      if (index < 0) begin
        fail($sformatf("%s: update lost from the model", place));
        return;
      end

      if (fresh) begin
        int fresh_label;
        int fresh_value;
        history.voxel_state(index, index, entry.key[2:0], fresh_label, fresh_value);
        if (fresh_label != label || fresh_value != value)
          fail($sformatf("%s: new brick expected label %0d value %0d seen label %0d value %0d",
                         place, fresh_label, fresh_value, label, value));
        else
          history.rebase(index);
        return;
      end

      crossed = index > history.running_start ?
                marker_between(history.updates[history.running_start].beat, entry.beat) : -1;
      if (index > history.running_start && label == entry.predicted_label && value == entry.predicted_value &&
          crossed < 0)
        return;

      // an eviction still queued can place the start later
      begin
        int first = history.earliest_start();
        for (int start = index - 1; start >= first; start--) begin
          update_entry candidate = history.updates[start];
          int start_label;
          int start_value;
          if (candidate.observed && !candidate.observed_fresh)
            continue;
          if (marker_between(candidate.beat, entry.beat) >= 0)
            continue;
          history.voxel_state(start, index, entry.key[2:0], start_label, start_value);
          if (start_label == label && start_value == value)
            return;
        end
      end
      if (crossed >= 0 && label == entry.predicted_label && value == entry.predicted_value)
        fail($sformatf("%s: a brick allocated at beat %0d, ahead of %s, still takes this update (label %0d value %0d, fresh 0)",
                       place, history.updates[history.running_start].beat, marker_text(crossed), label, value));
      else if (index == history.running_start)
        fail($sformatf("%s: the brick cannot be resident, expected fresh 1 label %0d value %0d seen fresh 0 label %0d value %0d",
                       place, entry.predicted_label, entry.predicted_value, label, value));
      else
        fail($sformatf("%s: expected label %0d value %0d seen label %0d value %0d (fresh 0)",
                       place, entry.predicted_label, entry.predicted_value, label, value));
    endfunction

    // -----------------------------------------------------------------------
    // Eviction side
    // -----------------------------------------------------------------------

    function void evict(bit [127:0] words[8]);
      bit [31:0]    coord;
      bit [29:0]    brick;
      brick_history history;
      int           pair_start[$];
      int           pair_end[$];
      int           new_starts[$];
      int           count;
      int           crossed;
      int           crossed_first;
      int           crossed_last;
      string        where;

      evictions++;
      crossed = -1;
      for (int b = 0; b < 8; b++)
        coord[4 * b +: 4] = words[b][127:124];
      brick = coord[29:0];
      where = $sformatf("eviction %0d of %s", evictions, brick_text(brick));
      if (coord[31:30] != 0)
        fail($sformatf("%s: bank 7 coordinate bits 3:2 expected 0 seen %0d", where, coord[31:30]));
      if (!histories.exists(brick)) begin
        fail($sformatf("%s: the model holds no update for this brick", where));
        return;
      end
      history = histories[brick];
      count = history.updates.size();

      foreach (history.starts[i]) begin
        int start = history.starts[i];
        bit [127:0] state[8];
        int differing = 0;
        if (start >= count)
          continue;
        for (int b = 0; b < 8; b++) begin
          state[b] = fresh_word(brick, b);
          if (state[b] != words[b])
            differing++;
        end
        for (int j = start; j < count; j++) begin
          update_entry entry = history.updates[j];
          int position = entry.key[2:0];
          bit differed = state[position] != words[position];
          state[position] = entry.apply(state[position]);
          if (entry.observed) begin
            int label = label_of(state[position]);
            if (entry.observed_fresh != (j == start) || entry.observed_label != label ||
                entry.observed_value != logodds_of(state[position], label))
              break;
          end
          differing += int'(state[position] != words[position]) - int'(differed);
          if (differing == 0) begin
            int marker = marker_between(history.updates[start].beat, entry.beat);
            if (marker >= 0) begin
              crossed = marker;
              crossed_first = history.updates[start].beat;
              crossed_last = entry.beat;
              continue;
            end
            pair_start.push_back(start);
            pair_end.push_back(j + 1);
          end
        end
      end

      if (pair_start.size() == 0 && crossed >= 0) begin
        fail($sformatf("%s: holds updates of beat %0d and of beat %0d, across %s",
                       where, crossed_first, crossed_last, marker_text(crossed)));
        return;
      end
      if (pair_start.size() == 0) begin
        report_mismatch(history, words, where);
        return;
      end

      foreach (pair_end[i]) begin
        bit known = 0;
        foreach (new_starts[n])
          if (new_starts[n] == pair_end[i])
            known = 1;
        if (!known)
          new_starts.push_back(pair_end[i]);
      end
      new_starts.sort();

      // outcomes of hits that the eviction settles
      foreach (pair_start[i]) begin
        bit [127:0] state[8];
        for (int b = 0; b < 8; b++)
          state[b] = fresh_word(brick, b);
        for (int j = pair_start[i]; j < pair_end[i]; j++) begin
          update_entry entry = history.updates[j];
          int position = entry.key[2:0];
          int label;
          state[position] = entry.apply(state[position]);
          if (j >= new_starts[0] || entry.hits == 0)
            continue;
          label = label_of(state[position]);
          entry.resolved = 1;
          entry.expected.push_back({j == pair_start[i], label[3:0], state[position][8 * label +: 8]});
        end
      end

      repeat (new_starts[0])
        void'(history.updates.pop_front());
      history.starts.delete();
      foreach (new_starts[i])
        history.starts.push_back(new_starts[i] - new_starts[0]);
      if (history.updates.size() == 0)
        histories.delete(brick);
      else
        history.rebase(history.latest_start());
    endfunction

    function void report_mismatch(brick_history history, bit [127:0] words[8], string where);
      int start = history.latest_start();
      bit [127:0] state[8];
      int last_update[8];
      int count = history.updates.size();
      for (int b = 0; b < 8; b++) begin
        state[b] = fresh_word(history.brick, b);
        last_update[b] = -1;
      end
      for (int j = start; j < count; j++) begin
        int position = history.updates[j].key[2:0];
        state[position] = history.updates[j].apply(state[position]);
        last_update[position] = j;
      end
      for (int b = 0; b < 8; b++)
        if (state[b] != words[b]) begin
          string field = "coordinate bits";
          string source = last_update[b] < 0 ? "no update" :
                          $sformatf("last update %s", history.updates[last_update[b]].source_text());
          for (int c = 0; c < CLASSES; c++)
            if (state[b][8 * c +: 8] != words[b][8 * c +: 8]) begin
              field = $sformatf("logodds[%0d] expected %0d seen %0d", c,
                                logodds_of(state[b], c), logodds_of(words[b], c));
              break;
            end
          if (field == "coordinate bits" && state[b][123:120] != words[b][123:120])
            field = $sformatf("label expected %0d seen %0d", state[b][123:120], words[b][123:120]);
          else if (field == "coordinate bits")
            field = $sformatf("coordinate bits expected %0d seen %0d", state[b][127:124], words[b][127:124]);
          fail($sformatf("%s: matches no sequence of its %0d updates since beat %0d; after all of them bank %0d differs, %s (%s)",
                         where, count - start, count > start ? history.updates[start].beat : -1, b, field, source));
          return;
        end
      fail($sformatf("%s: data equals all %0d updates since beat %0d but a hit result on it disagrees",
                     where, count - start, history.updates[start].beat));
    endfunction

    // -----------------------------------------------------------------------
    // Flush and end of run
    // -----------------------------------------------------------------------

    // Bricks still holding updates from beats before the barrier
    function int unflushed(int barrier, bit report);
      int missing = 0;
      foreach (histories[brick]) begin
        brick_history history = histories[brick];
        int count = history.updates.size();
        int latest = history.latest_start();
        int low = 0;
        int high = count;
        if (latest >= count)
          continue;

        // updates are in beat order, so the earlier ones form a prefix
        while (low < high) begin
          int middle = (low + high) / 2;
          if (history.updates[middle].beat < barrier)
            low = middle + 1;
          else
            high = middle;
        end
        if (latest < low) begin
          missing++;
          if (report)
            fail($sformatf("%s was not evicted by the flush (last update before it %s)",
                           brick_text(brick), history.updates[low - 1].source_text()));
        end
        else if (report) begin
          int kept[$];
          foreach (history.starts[i])
            if (history.starts[i] >= low)
              kept.push_back(history.starts[i]);
          history.starts = kept;
        end
      end
      return missing;
    endfunction

    function int resident();
      return histories.num();
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Replacement policy of one brick-table set
  // -------------------------------------------------------------------------

  typedef struct {
    bit [29:0] brick[4];
    bit        valid[4];
    int        last;
  } way_layout;

  // The way that a miss takes in a set with an invalid way, and the last
  // victim after a reset, are left open, so every layout that the evictions
  // seen so far allow stays a candidate. Reference bits follow from the
  // hits and misses alone. The sweeper must be idle while a set is followed.
  // A set whose eviction broke the rules is no longer followed.
  class set_policy;
    int          index;
    bit          lost;
    bit [29:0]   resident[$];
    bit          referenced[bit [29:0]];
    way_layout   layouts[$];

    function new(int set_index);
      index = set_index;
      lost = 0;
      for (int last = 0; last < 4; last++) begin
        way_layout layout;
        foreach (layout.brick[w]) begin
          layout.brick[w] = '0;
          layout.valid[w] = 0;
        end
        layout.last = last;
        layouts.push_back(layout);
      end
    endfunction

    function bit full();
      return resident.size() == 4;
    endfunction

    function void hit(bit [29:0] brick);
      referenced[brick] = 1;
    endfunction

    // Victim that a layout names for a miss into the full set
    function int victim_way(way_layout layout, bit wrap);
      if (wrap)
        return (layout.last + 1) % 4;
      for (int w = 0; w < 4; w++)
        if (!referenced[layout.brick[w]])
          return w;
      return -1;
    endfunction

    // Miss of a new brick and the brick that it evicted, if any. The result
    // is the reason for a failure, or empty.
    function string miss(bit [29:0] brick, bit evicted, bit [29:0] victim);
      way_layout kept[$];
      bit [29:0] named[$];
      string     allowed = "";
      bit        wrap = 1;

      if (!full()) begin
        if (evicted)
          return $sformatf("%s evicted by a miss into a set with an invalid way", brick_text(victim));
        foreach (layouts[i])
          for (int w = 0; w < 4; w++)
            if (!layouts[i].valid[w]) begin
              way_layout layout = layouts[i];
              layout.brick[w] = brick;
              layout.valid[w] = 1;
              kept.push_back(layout);
            end
        layouts = kept;
        resident.push_back(brick);
        referenced[brick] = 1;
        return "";
      end

      foreach (resident[i])
        if (!referenced[resident[i]])
          wrap = 0;
      foreach (layouts[i]) begin
        int        way = victim_way(layouts[i], wrap);
        way_layout layout = layouts[i];
        if (evicted && layout.brick[way] == victim) begin
          layout.brick[way] = brick;
          layout.last = way;
          kept.push_back(layout);
        end
        else begin
          bit known = 0;
          foreach (named[n])
            known |= named[n] == layout.brick[way];
          if (!known)
            named.push_back(layout.brick[way]);
        end
      end
      foreach (named[n])
        allowed = {allowed, n == 0 ? "" : " or ", brick_text(named[n])};
      if (!evicted)
        return $sformatf("a miss into the full set evicted nothing, %s expected", allowed);
      if (kept.size() == 0) begin
        string rule = "first way with a clear reference bit";
        if (wrap)
          rule = "every reference bit set";
        return $sformatf("%s evicted, %s expected (%s)", brick_text(victim), allowed, rule);
      end

      layouts = kept;
      if (wrap)
        foreach (resident[i])
          referenced[resident[i]] = 0;
      foreach (resident[i])
        if (resident[i] == victim) begin
          resident.delete(i);
          break;
        end
      referenced.delete(victim);
      resident.push_back(brick);
      referenced[brick] = 1;
      return "";
    endfunction
  endclass

endpackage
