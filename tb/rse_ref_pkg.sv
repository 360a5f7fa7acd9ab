// ============================================================================
// rse_ref_pkg.sv : reference model of hash, scores and table
// ============================================================================

package rse_ref_pkg;

  // ==========================================================================
  // Formats and codes
  // ==========================================================================
  localparam int KIND_LOOKUP = 0;
  localparam int KIND_PASS   = 1;
  localparam int KIND_VIOL   = 2;
  localparam int KIND_SPARE  = 3;

  localparam int ABSENT  = 0;
  localparam int PENDING = 1;
  localparam int PRESENT = 2;
  localparam int LEAVING = 3;
  localparam int UNKNOWN = 4;

  localparam int MAX_CANDIDATES = 32;
  localparam int MAX_RANGES     = 64;

  // Partition copy of the configuration
  typedef struct packed {
    logic [3:0]       hl;
    logic [10:0]      raise;
    logic [10:0]      penalty;
    logic [2:0]       rate_shift;
    logic [2:0]       new_class;
    logic [14:0]      age_limit;
    logic [6:0][10:0] thr;
  } cfg_t;

  function automatic cfg_t default_cfg();
    cfg_t c;
    c.hl         = 4'd10;
    c.raise      = 11'd64;
    c.penalty    = 11'd128;
    c.rate_shift = 3'd2;
    c.new_class  = 3'd1;
    c.age_limit  = 15'd4096;
    c.thr[0]     = 11'd128;
    c.thr[1]     = 11'd256;
    c.thr[2]     = 11'd384;
    c.thr[3]     = 11'd512;
    c.thr[4]     = 11'd768;
    c.thr[5]     = 11'd1024;
    c.thr[6]     = 11'd1536;
    return c;
  endfunction

  // A candidate state of a source: every score lies between the two words,
  // which share utime, valid and kick. An exact word has low equal to high.
  typedef struct packed {
    logic [63:0] low;
    logic [63:0] high;
  } word_range_t;

  function automatic word_range_t exact_range(logic [63:0] word);
    word_range_t r;
    r.low  = word;
    r.high = word;
    return r;
  endfunction

  function automatic bit range_holds(word_range_t outer, word_range_t inner);
    if (outer.low[63:44] != inner.low[63:44]) begin
      return 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (inner.low[11 * k +: 11] < outer.low[11 * k +: 11] || inner.high[11 * k +: 11] > outer.high[11 * k +: 11]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Add a candidate to a list. Past MAX_CANDIDATES a candidate widens the
  // range of the same utime instead, so the true word is never dropped; it
  // is lost only when MAX_RANGES ranges of other utimes are already held.
  function automatic bit add_range(ref word_range_t list [$], input word_range_t r);
    foreach (list[i]) begin
      if (range_holds(list[i], r)) begin
        return 1;
      end
    end
    if (list.size() < MAX_CANDIDATES) begin
      list.push_back(r);
      return 1;
    end
    foreach (list[i]) begin
      if (list[i].low[63:44] == r.low[63:44]) begin
        for (int k = 0; k < 4; k++) begin
          if (r.low[11 * k +: 11] < list[i].low[11 * k +: 11]) begin
            list[i].low[11 * k +: 11] = r.low[11 * k +: 11];
          end
          if (r.high[11 * k +: 11] > list[i].high[11 * k +: 11]) begin
            list[i].high[11 * k +: 11] = r.high[11 * k +: 11];
          end
        end
        return 1;
      end
    end
    if (list.size() < MAX_RANGES) begin
      list.push_back(r);
      return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Bench random numbers
  // ==========================================================================
  // A private xorshift generator keeps every run repeatable in any simulator.
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed ^ 32'h9E37_79B9;
    if (rng_state == 0) begin
      rng_state = 32'h1234_5678;
    end
    for (int i = 0; i < 8; i++) begin
      void'(rng_next());
    end
  endfunction

  function automatic int unsigned rng_next();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rng_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(rng_next() % 32'(limit));
  endfunction

  function automatic logic [127:0] rng_key();
    return {rng_next(), rng_next(), rng_next(), rng_next()};
  endfunction

  // ==========================================================================
  // Keyed hash
  // ==========================================================================
  logic [127:0] hash_masks [34];
  bit           hash_masks_ready = 0;

  function automatic void build_masks();
    logic [31:0] product;
    for (int j = 0; j < 34; j++) begin
      for (int i = 0; i < 128; i++) begin
        product = 32'(i + 1) * 32'(2 * j + 1) * 32'd40503;
        hash_masks[j][i] = product[12];
      end
    end
    hash_masks_ready = 1;
  endfunction

  function automatic logic [127:0] chi(logic [127:0] x);
    logic [127:0] y;
    for (int i = 0; i < 128; i++) begin
      y[i] = x[i] ^ (~x[(i + 1) % 128] & x[(i + 2) % 128]);
    end
    return y;
  endfunction

  function automatic logic [33:0] parity_of(logic [127:0] y);
    logic [33:0] h;
    if (!hash_masks_ready) begin
      build_masks();
    end
    for (int j = 0; j < 34; j++) begin
      h[j] = ^(y & hash_masks[j]);
    end
    return h;
  endfunction

  function automatic logic [33:0] ref_hash(logic [127:0] key, logic [127:0] seed);
    return parity_of(chi(key ^ seed));
  endfunction

  function automatic int hash_part(logic [33:0] h);
    return int'(h[1:0]);
  endfunction

  function automatic int hash_row(logic [33:0] h, int way);
    return int'(h[2 + 8 * way +: 8]);
  endfunction

  // ==========================================================================
  // Score arithmetic
  // ==========================================================================
  localparam logic [16:0] TAB [33] = '{
    17'd65536, 17'd64132, 17'd62757, 17'd61413, 17'd60097, 17'd58809, 17'd57549,
    17'd56316, 17'd55109, 17'd53928, 17'd52773, 17'd51642, 17'd50535, 17'd49452,
    17'd48393, 17'd47356, 17'd46341, 17'd45348, 17'd44376, 17'd43425, 17'd42495,
    17'd41584, 17'd40693, 17'd39821, 17'd38968, 17'd38133, 17'd37316, 17'd36516,
    17'd35734, 17'd34968, 17'd34219, 17'd33486, 17'd32768
  };

  function automatic logic [10:0] score_of(logic [63:0] word, int k);
    return word[11 * k +: 11];
  endfunction

  function automatic logic [15:0] utime_of(logic [63:0] word);
    return word[59:44];
  endfunction

  function automatic logic [15:0] rounding_threshold(logic [15:0] tick, int way, int row);
    logic [15:0] x;
    x = tick ^ {8'(row), 2'(way), 6'b100101};
    x = x ^ (x << 7);
    x = x ^ (x >> 9);
    x = x ^ (x << 8);
    return x;
  endfunction

  function automatic logic [63:0] decay_word(logic [63:0] word, logic [15:0] tick, int way, int row, int hl);
    logic [15:0] elapsed;
    logic [15:0] fraction;
    logic [15:0] whole;
    logic [15:0] rnd;
    logic [16:0] factor;
    logic [31:0] step;
    logic [47:0] product;
    logic [11:0] scaled;
    logic [63:0] result;
    int          index;
    int          rest;

    elapsed = tick - utime_of(word);
    whole   = elapsed >> hl;
    if (hl == 0) begin
      fraction = 16'd0;
    end else begin
      fraction = 16'((32'(elapsed) & ((32'd1 << hl) - 32'd1)) << (16 - hl));
    end
    index  = int'(fraction >> 11);
    rest   = int'(fraction & 16'h07FF);
    step   = (32'(TAB[index] - TAB[index + 1]) * 32'(rest)) >> 11;
    factor = TAB[index] - 17'(step);
    rnd    = rounding_threshold(tick, way, row);

    result = word;
    for (int k = 0; k < 4; k++) begin
      if (whole >= 16'd11) begin
        scaled = 12'd0;
      end else begin
        product = (48'(score_of(word, k)) * 48'(factor)) >> whole;
        scaled  = 12'(product >> 16) + ((product[15:0] > rnd) ? 12'd1 : 12'd0);
      end
      result[11 * k +: 11] = scaled[10:0];
    end
    result[59:44] = tick;
    return result;
  endfunction

  function automatic logic [10:0] saturate(int value);
    return (value > 2047) ? 11'd2047 : 11'(value);
  endfunction

  function automatic logic [63:0] update_word(logic [63:0] word, int kind, int amount, cfg_t cfg);
    logic [63:0] result;
    int          increment;
    result = word;
    case (kind)
      KIND_LOOKUP: begin
        result[10:0]  = saturate(int'(score_of(word, 0)) + amount);
        result[43:33] = saturate(int'(score_of(word, 3)) + 1);
      end
      KIND_PASS: begin
        increment     = int'(cfg.raise) + amount;
        result[21:11] = saturate(int'(score_of(word, 1)) + increment);
      end
      KIND_VIOL: begin
        increment     = int'(cfg.penalty) + amount;
        result[32:22] = saturate(int'(score_of(word, 2)) + increment);
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  function automatic int risk_of(int s0, int s1, int s2, cfg_t cfg);
    int total;
    total = (s0 >> cfg.rate_shift) + s2;
    if (total <= s1) begin
      return 0;
    end
    return (total - s1 > 2047) ? 2047 : total - s1;
  endfunction

  function automatic int class_of(int risk, cfg_t cfg);
    int cls;
    cls = 0;
    for (int k = 0; k < 7; k++) begin
      if (risk >= int'(cfg.thr[k])) begin
        cls++;
      end
    end
    return cls;
  endfunction

  // Least and greatest risk over a range: s0 and s2 raise it, s1 lowers it
  function automatic void risk_bounds(word_range_t r, cfg_t cfg, output int low_risk, output int high_risk);
    low_risk = risk_of(int'(score_of(r.low, 0)), int'(score_of(r.high, 1)), int'(score_of(r.low, 2)), cfg);
    high_risk = risk_of(int'(score_of(r.high, 0)), int'(score_of(r.low, 1)), int'(score_of(r.high, 2)), cfg);
  endfunction

  // Initial word of a miss: the op's update on an all-zero word
  function automatic logic [63:0] initial_word(int kind, int amount, logic [15:0] tick, cfg_t cfg);
    logic [63:0] word;
    word        = 64'd0;
    word        = update_word(word, kind, amount, cfg);
    word[59:44] = tick;
    word[60]    = 1'b1;
    return word;
  endfunction

  // ==========================================================================
  // Source record
  // ==========================================================================
  class rse_source;
    logic [127:0] key;
    logic [33:0]  hash;
    int           part;
    int           row [4];
    int           state;
    int           ways [$];
    word_range_t  words [$];
    int           owner;
    int           lost;

    function new(logic [127:0] key_value, logic [127:0] seed, int owner_lane);
      key   = key_value;
      owner = owner_lane;
      state = ABSENT;
      lost  = 0;
      rehash(seed);
    endfunction

    function void rehash(logic [127:0] seed);
      hash = ref_hash(key, seed);
      part = hash_part(hash);
      for (int w = 0; w < 4; w++) begin
        row[w] = hash_row(hash, w);
      end
    endfunction

    function void add_word(logic [63:0] word);
      add_candidate(exact_range(word));
    endfunction

    function void add_candidate(word_range_t r);
      if (!add_range(words, r)) begin
        lost++;
      end
    endfunction

    function void add_way(int way);
      foreach (ways[i]) begin
        if (ways[i] == way) begin
          return;
        end
      end
      ways.push_back(way);
    endfunction

    function logic [15:0] newest_utime();
      logic [15:0] t;
      t = 16'd0;
      foreach (words[i]) begin
        if (utime_of(words[i].low) > t) begin
          t = utime_of(words[i].low);
        end
      end
      return t;
    endfunction

    function logic [15:0] oldest_utime();
      logic [15:0] t;
      t = 16'hFFFF;
      foreach (words[i]) begin
        if (utime_of(words[i].low) < t) begin
          t = utime_of(words[i].low);
        end
      end
      return t;
    endfunction
  endclass

  // ==========================================================================
  // Table model
  // ==========================================================================
  class rse_ref_model;
    rse_source   sources [$];
    int          slot [4][4][256];
    bit          exact [4];
    int          pending [$];
    logic [127:0] seed;
    longint      insert_count;
    longint      kick_drops;
    int          faults;

    // Loop bounds held in variables keep the solver loops rolled
    int          even_bits;
    int          hash_bits;

    // Last queued miss per partition, for the order between lanes
    int          last_queued_lane [4];
    longint      last_queued_result [4];

    // Miss filter of each partition, oldest entry replaced first
    int          filter_sid [4][8];
    int          filter_next [4];

    function new();
      seed = 128'd0;
      insert_count = 0;
      kick_drops = 0;
      faults = 0;
      even_bits = 64;
      hash_bits = 34;
      clear_table();
    endfunction

    function void clear_table();
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 4; w++) begin
          for (int r = 0; r < 256; r++) begin
            slot[p][w][r] = -1;
          end
        end
        exact[p] = 1;
        last_queued_lane[p] = -1;
        last_queued_result[p] = -1;
      end
      pending.delete();
      filter_clear();
      foreach (sources[i]) begin
        sources[i].state = ABSENT;
        sources[i].ways.delete();
        sources[i].words.delete();
        sources[i].lost = 0;
      end
    endfunction

    function void commit_seed(logic [127:0] new_seed);
      seed = new_seed;
      clear_table();
      foreach (sources[i]) begin
        sources[i].rehash(seed);
      end
    endfunction

    function int add_source(logic [127:0] key, int owner_lane);
      rse_source s;
      s = new(key, seed, owner_lane);
      sources.push_back(s);
      return sources.size() - 1;
    endfunction

    // An unexplained order of inserts makes a partition's placement unknown
    function void lose_partition(int p);
      exact[p] = 0;
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (sources[pending[i]].part == p) begin
          pending.delete(i);
        end
      end
      foreach (sources[i]) begin
        if (sources[i].part == p && sources[i].state != ABSENT) begin
          sources[i].state = UNKNOWN;
        end
      end
    endfunction

    function bit is_aged(int sid, int tick, int age_limit);
      if (sid < 0) begin
        return 1;
      end
      if (sources[sid].state == UNKNOWN || sources[sid].words.size() == 0) begin
        return 0;
      end
      return (16'(tick) - sources[sid].oldest_utime()) >= 16'(age_limit);
    endfunction

    // Insert with cuckoo victims, run when the miss is known to be queued
    function void insert(int sid, int tick, int age_limit, int max_kicks);
      int          current;
      int          kick;
      int          exclude;
      int          p;
      int          target;
      int          victim;
      word_range_t moving_words [$];
      int          moving_lost;
      rse_source   s;

      current = sid;
      kick = 0;
      exclude = -1;
      moving_words = sources[sid].words;
      moving_lost = sources[sid].lost;
      p = sources[sid].part;
      if (!exact[p]) begin
        return;
      end

      forever begin
        s = sources[current];

        // key already present
        if (exclude < 0) begin
          for (int w = 0; w < 4; w++) begin
            if (slot[p][w][s.row[w]] == current && s.state != ABSENT && s.state != LEAVING) begin
              return;
            end
          end
        end

        // free or aged way
        target = -1;
        for (int w = 0; w < 4; w++) begin
          if (target < 0 && w != exclude && is_aged(slot[p][w][s.row[w]], tick, age_limit)) begin
            target = w;
          end
        end
        if (target >= 0) begin
          victim = slot[p][target][s.row[target]];
          if (victim >= 0) begin
            sources[victim].state = LEAVING;
          end
          place(current, target, moving_words, moving_lost);
          insert_count++;
          return;
        end

        // evict
        target = (exclude >= 0) ? (exclude + 1) % 4 : (s.row[0] % 4);
        victim = slot[p][target][s.row[target]];
        place(current, target, moving_words, moving_lost);
        insert_count++;
        kick = (kick + 1 > 7) ? 7 : kick + 1;
        moving_words = sources[victim].words;
        moving_lost = sources[victim].lost;
        if (kick > max_kicks || kick == 7) begin
          kick_drops++;
          sources[victim].state = LEAVING;
          return;
        end
        current = victim;
        exclude = target;
      end
    endfunction

    function void place(int sid, int way, word_range_t words [$], int lost);
      rse_source s;
      s = sources[sid];
      for (int w = 0; w < 4; w++) begin
        if (slot[s.part][w][s.row[w]] == sid) begin
          slot[s.part][w][s.row[w]] = -1;
        end
      end
      slot[s.part][way][s.row[way]] = sid;
      if (s.state == PRESENT || s.state == PENDING) begin
        s.add_way(way);
      end else begin
        s.ways.delete();
        s.ways.push_back(way);
      end
      if (s.state != PRESENT) begin
        s.state = PENDING;
      end
      s.words.delete();
      s.lost = lost;
      foreach (words[i]) begin
        s.add_candidate(words[i]);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Miss filter
    // ------------------------------------------------------------------------
    function void filter_clear();
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 8; j++) begin
          filter_sid[p][j] = -1;
        end
        filter_next[p] = 0;
      end
    endfunction

    function void filter_queue(int p, int sid);
      filter_sid[p][filter_next[p]] = sid;
      filter_next[p] = (filter_next[p] + 1) % 8;
    endfunction

    function bit filter_holds(int p, int sid);
      for (int j = 0; j < 8; j++) begin
        if (filter_sid[p][j] == sid) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The partition removes a key as its INSERT_A passes. The model does it
    // once the insert is known to have run, which no miss of that key can
    // observe earlier because the key hits from the insert on.
    function void filter_remove(int sid);
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 8; j++) begin
          if (filter_sid[p][j] == sid) begin
            filter_sid[p][j] = -1;
          end
        end
      end
    endfunction

    // With every odd bit of key ^ seed set, the chi step maps each even bit
    // to itself and to its odd neighbour, so the hash is affine in the 64 even
    // bits and a key with a chosen hash is found by solving over them.
    function logic [127:0] solve_key(logic [33:0] target, logic [33:0] care);
      logic [33:0]  column [64];
      logic [33:0]  offset;
      logic [63:0]  equation [$];
      logic         rhs [$];
      int           pivot [$];
      logic [127:0] x;
      logic [63:0]  bits;
      logic [63:0]  row_bits;
      logic         row_rhs;
      int           rank;
      int           found;

      offset = parity_of(chi({64{2'b10}}));
      for (int k = 0; k < even_bits; k++) begin
        x = {64{2'b10}};
        x[2 * k] = 1'b1;
        column[k] = parity_of(chi(x)) ^ offset;
      end
      for (int j = 0; j < hash_bits; j++) begin
        if (care[j]) begin
          for (int k = 0; k < even_bits; k++) begin
            bits[k] = column[k][j];
          end
          equation.push_back(bits);
          rhs.push_back(target[j] ^ offset[j]);
        end
      end
      rank = 0;
      for (int col = 0; col < 64 && rank < equation.size(); col++) begin
        found = -1;
        for (int i = rank; i < equation.size(); i++) begin
          if (found < 0 && equation[i][col]) begin
            found = i;
          end
        end
        if (found < 0) begin
          continue;
        end
        row_bits = equation[found];
        row_rhs = rhs[found];
        equation[found] = equation[rank];
        rhs[found] = rhs[rank];
        equation[rank] = row_bits;
        rhs[rank] = row_rhs;
        for (int i = 0; i < equation.size(); i++) begin
          if (i != rank && equation[i][col]) begin
            equation[i] ^= row_bits;
            rhs[i] ^= row_rhs;
          end
        end
        pivot.push_back(col);
        rank++;
      end
      for (int i = rank; i < equation.size(); i++) begin
        if (rhs[i]) begin
          $display("BENCH ERROR: key solver found no key for hash %09h", target);
          faults++;
        end
      end
      bits = {rng_next(), rng_next()};
      for (int i = 0; i < rank; i++) begin
        bits[pivot[i]] = 1'b0;
      end
      for (int i = 0; i < rank; i++) begin
        bits[pivot[i]] = rhs[i] ^ (^(equation[i] & bits));
      end
      x = {64{2'b10}};
      for (int k = 0; k < even_bits; k++) begin
        x[2 * k] = bits[k];
      end
      return x ^ seed;
    endfunction

    function void add_pending(int p, int sid);
      pending.push_back(sid);
    endfunction

    // Every queued insert of the partition has executed
    function void settle();
      pending.delete();
      foreach (sources[i]) begin
        case (sources[i].state)
          PENDING: begin
            sources[i].state = PRESENT;
            filter_remove(i);
          end
          LEAVING: begin
            sources[i].state = ABSENT;
            sources[i].ways.delete();
            sources[i].words.delete();
            sources[i].lost = 0;
          end
          default: begin
          end
        endcase
        while (sources[i].state == PRESENT && sources[i].ways.size() > 1) begin
          sources[i].ways.delete(0);
        end
      end
    endfunction

    // A hit on a pending source shows that it and every insert queued before
    // it in that partition have executed
    function void confirm(int sid);
      int p;
      int position;
      p = sources[sid].part;
      position = -1;
      foreach (pending[i]) begin
        if (pending[i] == sid && position < 0) begin
          position = i;
        end
      end
      for (int i = position; i >= 0; i--) begin
        if (sources[pending[i]].part == p) begin
          if (sources[pending[i]].state == PENDING) begin
            sources[pending[i]].state = PRESENT;
            filter_remove(pending[i]);
          end
          pending.delete(i);
        end
      end
      if (sources[sid].state == PENDING) begin
        sources[sid].state = PRESENT;
        filter_remove(sid);
      end
    endfunction
  endclass

  // ==========================================================================
  // One op on every candidate state of a source
  // ==========================================================================
  // Each candidate is tried with every tick, configuration and way that the
  // op may have met. Decay, update and risk are monotonic in every score, so
  // the ends of a range give the ends of its outcome. With filter set, only
  // the outcomes that can give the observed score and class are kept.
  function automatic bit evaluate(rse_source s, int kind, int amount, int ticks [$], cfg_t cfgs [$],
                                  bit filter, int score, int cls, output string expected);
    word_range_t survivors [$];
    word_range_t outcomes [$];
    word_range_t next;
    int          way;
    int          low_risk;
    int          high_risk;
    bit          kept;

    expected = "";
    kept = 1;
    foreach (s.words[i]) begin
      foreach (s.ways[j]) begin
        foreach (ticks[t]) begin
          foreach (cfgs[c]) begin
            if (ticks[t] < int'(utime_of(s.words[i].low))) begin
              continue;
            end
            way = s.ways[j];
            next.low = decay_word(s.words[i].low, 16'(ticks[t]), way, s.row[way], int'(cfgs[c].hl));
            next.low = update_word(next.low, kind, amount, cfgs[c]);
            next.high = decay_word(s.words[i].high, 16'(ticks[t]), way, s.row[way], int'(cfgs[c].hl));
            next.high = update_word(next.high, kind, amount, cfgs[c]);
            risk_bounds(next, cfgs[c], low_risk, high_risk);
            if (expected == "") begin
              expected = $sformatf("score %0d class %0d (word %016h, tick %0d, way %0d)", low_risk,
                                   class_of(low_risk, cfgs[c]), s.words[i].low, ticks[t], way);
              if (high_risk != low_risk) begin
                expected = $sformatf("score %0d to %0d (words %016h to %016h, tick %0d, way %0d)", low_risk,
                                     high_risk, s.words[i].low, s.words[i].high, ticks[t], way);
              end
            end
            kept &= add_range(outcomes, next);
            if (score >= low_risk && score <= high_risk && class_of(score, cfgs[c]) == cls) begin
              kept &= add_range(survivors, next);
            end
          end
        end
      end
    end
    if (!kept) begin
      s.lost++;
    end

    if (!filter || survivors.size() == 0) begin
      s.words = outcomes;
      return !filter;
    end
    s.words = survivors;
    return 1;
  endfunction

  // ==========================================================================
  // Bench op lists
  // ==========================================================================
  typedef struct {
    int     sid;
    int     lane;
    int     kind;
    int     code;
    int     amount;
    int     tag;
    longint accept;
    int     mode;
    int     expect_hit;
    int     expect_status;
  } op_t;

  typedef struct {
    int lane;
    int part;
    int polarity;
    int sid;
  } member_t;

  // Every list is one flat queue searched by lane, because Verilator 5.046
  // drops elements pushed onto an unpacked array of queues from a class
  // method.
  class rse_lane_lists;
    op_t     script [$];
    op_t     inflight [$];
    member_t pool [$];
    member_t pool_all [$];

    function void script_push(int lane, op_t op);
      op.lane = lane;
      script.push_back(op);
    endfunction

    function int script_size(int lane);
      int count;
      count = 0;
      foreach (script[i]) begin
        if (script[i].lane == lane) begin
          count++;
        end
      end
      return count;
    endfunction

    function op_t script_pop(int lane);
      op_t op;
      foreach (script[i]) begin
        if (script[i].lane == lane) begin
          op = script[i];
          script.delete(i);
          return op;
        end
      end
      return op;
    endfunction

    function void script_clear(int lane);
      for (int i = script.size() - 1; i >= 0; i--) begin
        if (script[i].lane == lane) begin
          script.delete(i);
        end
      end
    endfunction

    function void inflight_push(int lane, op_t op);
      op.lane = lane;
      inflight.push_back(op);
    endfunction

    function int inflight_size(int lane);
      int count;
      count = 0;
      foreach (inflight[i]) begin
        if (inflight[i].lane == lane) begin
          count++;
        end
      end
      return count;
    endfunction

    function op_t inflight_pop(int lane);
      op_t op;
      foreach (inflight[i]) begin
        if (inflight[i].lane == lane) begin
          op = inflight[i];
          inflight.delete(i);
          return op;
        end
      end
      return op;
    endfunction

    function void inflight_clear(int lane);
      for (int i = inflight.size() - 1; i >= 0; i--) begin
        if (inflight[i].lane == lane) begin
          inflight.delete(i);
        end
      end
    endfunction

    function void pool_add(int lane, int part, int polarity, int sid);
      member_t m;
      m.lane = lane;
      m.part = part;
      m.polarity = polarity;
      m.sid = sid;
      pool.push_back(m);
      pool_all.push_back(m);
    endfunction

    function int pool_size(int lane, int part, int polarity);
      int count;
      count = 0;
      foreach (pool[i]) begin
        if (pool[i].lane == lane && pool[i].part == part && pool[i].polarity == polarity) begin
          count++;
        end
      end
      return count;
    endfunction

    function int pool_get(int lane, int part, int polarity, int index);
      int count;
      count = 0;
      foreach (pool[i]) begin
        if (pool[i].lane == lane && pool[i].part == part && pool[i].polarity == polarity) begin
          if (count == index) begin
            return pool[i].sid;
          end
          count++;
        end
      end
      return -1;
    endfunction

    function void pool_clear(int lane);
      for (int i = pool.size() - 1; i >= 0; i--) begin
        if (pool[i].lane == lane) begin
          pool.delete(i);
        end
      end
      all_clear(lane);
    endfunction

    function void all_add(int lane, int sid);
      member_t m;
      m.lane = lane;
      m.part = -1;
      m.polarity = -1;
      m.sid = sid;
      pool_all.push_back(m);
    endfunction

    function int all_size(int lane);
      int count;
      count = 0;
      foreach (pool_all[i]) begin
        if (pool_all[i].lane == lane) begin
          count++;
        end
      end
      return count;
    endfunction

    function int all_get(int lane, int index);
      int count;
      count = 0;
      foreach (pool_all[i]) begin
        if (pool_all[i].lane == lane) begin
          if (count == index) begin
            return pool_all[i].sid;
          end
          count++;
        end
      end
      return -1;
    endfunction

    function void all_clear(int lane);
      for (int i = pool_all.size() - 1; i >= 0; i--) begin
        if (pool_all[i].lane == lane) begin
          pool_all.delete(i);
        end
      end
    endfunction
  endclass

endpackage
