// Sayama-AA reference model
`timescale 1ns / 1ps

package aa_ref_pkg;

  // Fragment on the link
  typedef struct packed {
    logic [2:0]  reserved;
    logic [1:0]  slice;
    logic        last;
    logic        first;
    logic [11:0] surface;
    logic [23:0] color;
    logic [11:0] slope_y;
    logic [11:0] slope_x;
    logic [23:0] depth;
    logic [15:0] mask;
    logic [12:0] tag;
    logic [3:0]  y;
    logic [3:0]  x;
  } fragment_t;

  localparam int POOL_WORD0 = 0;
  localparam int POOL_WORD1 = 1;
  localparam int HEAD = 2;

  // Read fault as the model sees it: the next `reads` reads of the word are damaged
  class fault_t;
    int memory;
    int address;
    int kind;
    int reads;
    function new(int memory, int address, int kind, int reads);
      this.memory = memory;
      this.address = address;
      this.kind = kind;
      this.reads = reads;
    endfunction
  endclass

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // Sample depth with the arithmetic shift of the slope sum, clamped to 24 bits
  function automatic int sample_depth(logic [23:0] depth, logic [11:0] slope_x, logic [11:0] slope_y, int s);
    int i = s % 4;
    int j = s / 4;
    int sum = int'($signed(slope_x)) * (2 * i - 3) + int'($signed(slope_y)) * (2 * j - 3);
    int value = int'({8'd0, depth}) + (sum >>> 3);
    if (value < 0)
      value = 0;
    if (value > 24'hFFFFFF)
      value = 24'hFFFFFF;
    return value;
  endfunction

  function automatic logic [127:0] beat_word(logic [12:0] tag, int index, logic [23:0] pixels [4]);
    logic [127:0] word = '0;
    for (int p = 0; p < 4; p++)
      word[24 * p +: 24] = pixels[p];
    word[108:96] = tag;
    word[114:109] = 6'(index);
    word[115] = (index == 63);
    return word;
  endfunction

  // Per-slice pool, head table and allocation counters for one tile
  class tile_model;
    logic [23:0] depth   [512];
    logic [11:0] slope_x [512];
    logic [11:0] slope_y [512];
    int          next    [512];
    logic [15:0] mask    [512];
    logic [23:0] color   [512];
    logic [11:0] surface [512];
    bit          used    [512];
    bit          head_valid [256];
    int          head       [256];
    int          free_entries;
    int          empty_lists;

    fault_t      faults [$];

    // Statistics of the current tile
    int          events [6];
    int          insertions;
    int          walked;
    int          min_margin;
    int          last_margin;
    int          allocated;
    int          merged;
    int          absorbed;
    int          discarded;
    int          unlinked;
    int          ambiguous;
    int          peak_entries;

    function new();
      start_tile();
      clear_statistics();
    endfunction

    function void start_tile();
      foreach (used[e])
        used[e] = 0;
      foreach (head_valid[p])
        head_valid[p] = 0;
      free_entries = 512;
      empty_lists = 256;
    endfunction

    function void clear_statistics();
      foreach (events[k])
        events[k] = 0;
      insertions = 0;
      walked = 0;
      min_margin = 1 << 20;
      allocated = 0;
      merged = 0;
      absorbed = 0;
      discarded = 0;
      unlinked = 0;
      ambiguous = 0;
      peak_entries = 0;
    endfunction

    function void arm(fault_t fault);
      faults.push_back(fault);
    endfunction

    // Return 0 for a clean read, 1 corrected, 2 uncorrectable
    function int read_word(int memory, int address);
      int flips = 0;
      foreach (faults[k]) begin
        if (faults[k].reads > 0 && faults[k].memory == memory
            && (faults[k].address < 0 || faults[k].address == address)) begin
          faults[k].reads--;
          flips += faults[k].kind;
        end
      end
      if (flips == 1)
        events[memory * 2]++;
      else if (flips >= 2)
        events[memory * 2 + 1]++;
      return flips > 2 ? 2 : flips;
    endfunction

    function int pending_faults();
      int count = 0;
      foreach (faults[k])
        if (faults[k].reads > 0)
          count++;
      return count;
    endfunction

    function void release_entry(int e);
      used[e] = 0;
      free_entries++;
      unlinked++;
    endfunction

    function void link_list(int p, int kept [$]);
      head_valid[p] = kept.size() > 0;
      if (kept.size() > 0)
        head[p] = kept[0];
      foreach (kept[k])
        next[kept[k]] = (k + 1 < kept.size()) ? kept[k + 1] : kept[k];
    endfunction

    // Insert one fragment; return the allocation margin of its decision, or a large value
    function int insert(fragment_t f);
      int p = int'(f.y) * 16 + int'(f.x);
      bit damaged_head = 0;
      bit was_listed;
      int walk [$];
      bit word1_bad [$];
      int kept [$];
      int visited = 0;
      logic [15:0] remaining;
      int same = -1;
      int margin = 1 << 20;

      insertions++;

      // Read the head only for a pixel that has a list
      if (head_valid[p])
        damaged_head = (read_word(HEAD, p) == 2);
      was_listed = head_valid[p] && !damaged_head;

      // Walk the list
      if (was_listed) begin
        int e = head[p];
        while (1) begin
          int r0;
          int r1;
          r0 = read_word(POOL_WORD0, e);
          r1 = read_word(POOL_WORD1, e);
          visited++;
          if (r0 == 2)
            break;
          walk.push_back(e);
          word1_bad.push_back(r1 == 2);
          if (visited == 8 || next[e] == e)
            break;
          e = next[e];
        end
      end
      walked += visited;

      // Test samples against every entry
      remaining = f.mask;
      foreach (walk[k]) begin
        int e = walk[k];
        if (word1_bad[k]) begin
          release_entry(e);
          continue;
        end
        if (surface[e] == f.surface) begin
          remaining = remaining & ~mask[e];
        end else begin
          for (int s = 0; s < 16; s++) begin
            if (f.mask[s] && mask[e][s]) begin
              if (sample_depth(f.depth, f.slope_x, f.slope_y, s) < sample_depth(depth[e], slope_x[e], slope_y[e], s))
                mask[e][s] = 1'b0;
              else
                remaining[s] = 1'b0;
            end
          end
        end
        if (mask[e] == 0)
          release_entry(e);
        else
          kept.push_back(e);
      end
      if (was_listed && kept.size() == 0)
        empty_lists++;
      if (was_listed || kept.size() > 0)
        link_list(p, kept);

      // Merge, allocate, absorb or discard the samples kept
      if (remaining != 0) begin
        foreach (kept[k])
          if (same < 0 && surface[kept[k]] == f.surface)
            same = kept[k];
        if (same >= 0) begin
          mask[same] = mask[same] | remaining;
          merged++;
        end else begin
          bit empty_clean = !damaged_head && kept.size() == 0;
          bit may_take;
          if (empty_clean) begin
            may_take = free_entries > 0;
            margin = free_entries;
          end else begin
            may_take = free_entries > empty_lists;
            margin = free_entries - empty_lists;
          end
          if (empty_clean && was_listed && ((free_entries > 0) != (free_entries > empty_lists)))
            ambiguous++;
          if (kept.size() < 8) begin
            if (margin < min_margin)
              min_margin = margin;
          end else begin
            margin = 1 << 20;
          end
          if (kept.size() < 8 && may_take) begin
            int e = 0;
            while (used[e])
              e++;
            used[e] = 1;
            free_entries--;
            if (empty_clean)
              empty_lists--;
            depth[e] = f.depth;
            slope_x[e] = f.slope_x;
            slope_y[e] = f.slope_y;
            color[e] = f.color;
            surface[e] = f.surface;
            mask[e] = remaining;
            kept.push_front(e);
            link_list(p, kept);
            allocated++;
          end else if (kept.size() > 0) begin
            int far = kept[0];
            foreach (kept[k])
              if (depth[kept[k]] > depth[far])
                far = kept[k];
            mask[far] = mask[far] | remaining;
            absorbed++;
          end else begin
            discarded++;
          end
        end
      end
      if (512 - free_entries > peak_entries)
        peak_entries = 512 - free_entries;
      last_margin = margin;
      return margin;
    endfunction

    // Resolve every pixel in raster order into 64 beats, then free the pool
    function void resolve(logic [12:0] tag, ref logic [127:0] beats [$]);
      logic [23:0] pixels [4];
      beats.delete();
      for (int p = 0; p < 256; p++) begin
        int red = 0;
        int green = 0;
        int blue = 0;
        bit listed = head_valid[p];

        // Read the head only for a pixel that has a list
        if (listed)
          listed = (read_word(HEAD, p) != 2);
        if (listed) begin
          int e = head[p];
          int visited = 0;
          while (1) begin
            int r0;
            int r1;
            r0 = read_word(POOL_WORD0, e);
            r1 = read_word(POOL_WORD1, e);
            visited++;
            if (r0 == 2)
              break;
            if (r1 != 2) begin
              int n = $countones(mask[e]);
              red += int'(color[e][23:16]) * n;
              green += int'(color[e][15:8]) * n;
              blue += int'(color[e][7:0]) * n;
            end
            if (visited == 8 || next[e] == e)
              break;
            e = next[e];
          end
        end
        red = red >> 4;
        green = green >> 4;
        blue = blue >> 4;
        pixels[p % 4] = {8'(red > 255 ? 255 : red), 8'(green > 255 ? 255 : green), 8'(blue > 255 ? 255 : blue)};
        if (p % 4 == 3)
          beats.push_back(beat_word(tag, p / 4, pixels));
      end
      start_tile();
    endfunction
  endclass

  // Interrupt registers
  localparam logic [9:0] STATUS_WORD = 10'h00D;
  localparam logic [9:0] ENABLE_WORD = 10'h00E;
  localparam logic [2:0] CORRECTED = 3'b001;
  localparam logic [2:0] UNCORRECTABLE = 3'b010;
  localparam logic [2:0] PROTOCOL = 3'b100;

  class irq_model;
    logic [2:0] status;
    logic [2:0] enable;
    logic       irq;

    function new();
      reset();
    endfunction

    function void reset();
      status = '0;
      enable = '0;
      irq = 1'b0;
    endfunction

    function bit line();
      return |(status & enable);
    endfunction

    // Load irq at an axi_clk edge
    function void clock_irq();
      irq = line();
    endfunction

    // Step one clk edge. An event wins over a clear of the same bit.
    function void update(logic [2:0] events, logic [2:0] clears);
      status = (status & ~clears) | events;
    endfunction

    // Apply a completed write
    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      if (!strobe[0])
        return;
      if (address[11:2] == STATUS_WORD)
        update('0, data[2:0]);
      else if (address[11:2] == ENABLE_WORD)
        enable = data[2:0];
    endfunction

    function logic [31:0] read(logic [11:0] address);
      if (address[11:2] == STATUS_WORD)
        return {29'd0, status};
      if (address[11:2] == ENABLE_WORD)
        return {29'd0, enable};
      return '0;
    endfunction
  endclass

  // Status classes of one slice's counter events
  function automatic logic [2:0] event_classes(int events [6]);
    logic [2:0] classes = '0;
    for (int k = 0; k < 6; k++)
      if (events[k] > 0)
        classes |= (k % 2 == 0) ? CORRECTED : UNCORRECTABLE;
    return classes;
  endfunction

  // Attached to a fragment: arm an injection slot as the fragment is sent
  class arm_t;
    int slot;
    int memory;
    int address;
    logic [63:0] bits;
    int reads;
  endclass

  class frag_item;
    fragment_t data;
    int        gap = -1;
    int        override_slice = -1;
    bit        drop;
    bit        lost;
    bit        no_credit;
    bit        ignore_credit;
    bit        clear_last;
    bit        hold;
    arm_t      arms [$];
    frag_item  extra [$];
  endclass

  class tile_plan;
    logic [12:0]  tag;
    string        name;
    frag_item     items [$];
    int           force_slice = -1;
    int           avoid_slice = -1;
    bit           no_beats;
    int           slice = -1;
    logic [127:0] beats [$];
    int           events [6];
    int           min_margin;
    int           insertions;
    int           walked;
    int           allocated;
    int           merged;
    int           absorbed;
    int           discarded;
    int           ambiguous;
    int           peak_entries;
    int           unused_faults;
    int           sent;
    longint       open_cycle;
    int           draw;
  endclass

  function automatic fault_t fault_of(arm_t arm);
    int kind = 1;
    fault_t fault;
    if ($countones(arm.bits) >= 2)
      kind = 2;
    fault = new(arm.memory, arm.address, kind, arm.reads);
    return fault;
  endfunction

  // Run the model over a plan and keep its beats and figures; mark gaps where the pool decision is close
  function automatic void evaluate(tile_plan plan, tile_model model, int gap_margin, int gap_cycles);
    int margin;
    model.start_tile();
    model.clear_statistics();
    model.faults.delete();
    foreach (plan.items[k]) begin
      frag_item item = plan.items[k];
      foreach (item.arms[a])
        model.arm(fault_of(item.arms[a]));
      if (!item.drop && !item.lost) begin
        margin = model.insert(item.data);
        if (gap_margin > 0 && margin <= gap_margin) begin
          item.gap = gap_cycles;
          if (k + 1 < plan.items.size())
            plan.items[k + 1].gap = gap_cycles;
        end
      end
    end
    plan.min_margin = model.min_margin;
    plan.insertions = model.insertions;
    plan.walked = model.walked;
    plan.allocated = model.allocated;
    plan.merged = model.merged;
    plan.absorbed = model.absorbed;
    plan.discarded = model.discarded;
    plan.ambiguous = model.ambiguous;
    plan.peak_entries = model.peak_entries;
    model.resolve(plan.tag, plan.beats);
    plan.unused_faults = model.pending_faults();
    foreach (plan.events[k])
      plan.events[k] = model.events[k];
  endfunction

  // Random coverage mask of an edge through the pixel
  function automatic logic [15:0] edge_mask();
    logic [15:0] m;
    do begin
      int a = random_range(-4, 4);
      int b = random_range(-4, 4);
      int c = random_range(-8, 8);
      m = '0;
      for (int s = 0; s < 16; s++)
        if (a * (2 * (s % 4) - 3) + b * (2 * (s / 4) - 3) < c)
          m[s] = 1'b1;
    end while (m == 16'h0000 || m == 16'hFFFF);
    return m;
  endfunction

  function automatic frag_item make_item(int x, int y, logic [12:0] tag, logic [15:0] mask, int depth,
                                         int slope_x, int slope_y, logic [23:0] color, int surface);
    frag_item item = new();
    item.data = '0;
    item.data.x = 4'(x);
    item.data.y = 4'(y);
    item.data.tag = tag;
    item.data.mask = mask;
    item.data.depth = 24'(depth);
    item.data.slope_x = 12'(slope_x);
    item.data.slope_y = 12'(slope_y);
    item.data.color = color;
    item.data.surface = 12'(surface);
    return item;
  endfunction

  // Random fragment at a pixel, drawn from a tile's surface set
  function automatic frag_item random_item(int pixel, logic [12:0] tag, int full_percent, int surfaces [$],
                                           int corner_percent = 0);
    logic [15:0] mask = (random_range(0, 99) < full_percent) ? 16'hFFFF : edge_mask();
    logic [15:0] corner = mask & edge_mask();
    int depth = random_range(24'h000400, 24'hFFFC00);
    int slope_x = random_range(-300, 300);
    int slope_y = random_range(-300, 300);
    int pick = random_range(0, 19);

    // Take corners of two edges for part of the partial masks
    if (mask != 16'hFFFF && corner != 0 && random_range(0, 99) < corner_percent)
      mask = corner;

    // Take a few fragments to the depth limits and steep slopes, so clamping is exercised
    if (pick == 0)
      depth = random_range(0, 600);
    else if (pick == 1)
      depth = random_range(24'hFFFE00, 24'hFFFFFF);
    if (random_range(0, 15) == 0) begin
      slope_x = random_range(-2048, 2047);
      slope_y = random_range(-2048, 2047);
    end
    return make_item(pixel % 16, pixel / 16, tag, mask, depth, slope_x, slope_y,
                     24'($urandom()), surfaces[random_range(0, surfaces.size() - 1)]);
  endfunction

  // Workload tile: fragments over about a quarter as many pixels, in random pixel order
  function automatic tile_plan workload_tile(logic [12:0] tag, int size, int full_percent, int surface_count,
                                             int ramp_percent, int corner_percent, int pixel_tenths = 40);
    tile_plan plan = new();
    int pixel_count = (size * 10 + 17) / pixel_tenths;
    int order [256];
    int pixels [$];
    int surfaces [$];
    if (pixel_count > 256)
      pixel_count = 256;
    if (pixel_count < 1)
      pixel_count = 1;
    foreach (order[p])
      order[p] = p;
    for (int p = 255; p > 0; p--) begin
      int q = random_range(0, p);
      int t = order[p];
      order[p] = order[q];
      order[q] = t;
    end
    for (int p = 0; p < pixel_count; p++)
      pixels.push_back(order[p]);
    for (int s = 0; s < surface_count; s++)
      surfaces.push_back(random_range(1, 4095));
    plan.tag = tag;
    plan.name = $sformatf("workload %0d fragments", size);

    // Part of the fragments come back to front on a depth ramp, the rest at random depths
    for (int f = 0; f < size; f++) begin
      frag_item item = random_item(pixels[random_range(0, pixel_count - 1)], tag, full_percent, surfaces,
                                   corner_percent);
      if (random_range(0, 99) < ramp_percent)
        item.data.depth = 24'(24'hF00000 - f * (24'hE00000 / size) - random_range(0, 24'h20000));
      plan.items.push_back(item);
    end
    return plan;
  endfunction

endpackage
