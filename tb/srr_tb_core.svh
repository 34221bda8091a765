  // TRAFFIC PLANS
  typedef struct {
    int          offset;
    logic [11:0] pixel;
    logic [6:0]  code;
  } ts_event_t;

  class zone_plan;
    int         zone;
    int         length;
    bit         start;
    logic [1:0] subphase [];
    bit         shot [];
    ts_event_t  events [PARTITIONS][$];

    function new(int zone, int length);
      this.zone = zone;
      this.length = length;
      start = 1'b1;
      subphase = new[length];
      shot = new[length];
      foreach (subphase[offset]) begin
        subphase[offset] = 2'd0;
        shot[offset] = 1'b0;
      end
    endfunction

    function void add(int partition, int offset, logic [11:0] pixel, logic [6:0] code);
      ts_event_t item;
      int        index;
      item.offset = offset;
      item.pixel = pixel;
      item.code = code;
      index = events[partition].size();
      while (index > 0 && events[partition][index - 1].offset > offset)
        index--;
      events[partition].insert(index, item);
    endfunction
  endclass

  function automatic logic [11:0] tile_pixel(int zone, int slot);
    int row;
    int column;
    row = (zone / 15) * 2 + slot / 2;
    column = (zone % 15) * 2 + slot % 2;
    return {7'(row), 5'(column)};
  endfunction

  // FRAME AND ZONE RECORDS
  class frame_record;
    int              number;
    int              zones_closed;
    pixel_result_t   primary [ROWS][COLUMNS];
    pixel_result_t   alternates [int][$];
    bit              writes_missing [ZONES][PARTITIONS];
    bit              had_hits [ZONES][PARTITIONS];
    logic [63:0]     received [ROWS][COLUMNS];
    bit              compared [ROWS];
    int              received_count;
    relabel_config_t relabel_choices [$];
    bit              order_reported;
    relabel_config_t default_relabel;
    int              relabels_expected;
    int              relabeled_count;
    int              saturated_count;
    int              no_data_count;
    int              peak_count;

    // Each final point matches the model's result of its pixel, after the
    // relabel rule over its neighbors; a skipped tile is no data as a whole.
    function pixel_result_t neighbor_base(int row, int column, bit skip_allowed);
      if (skip_allowed && row * COLUMNS + column < received_count && received[row][column][48])
        return no_data_result();
      return primary[row][column];
    endfunction

    function void compare(int row, bit skip_allowed, ref string messages [$]);
      if (compared[row])
        return;
      compared[row] = 1'b1;

      for (int column = 0; column < COLUMNS; column++) begin
        logic [63:0]     seen;
        pixel_result_t   candidates [$];
        relabel_config_t choices [$];
        bit              match_found;
        logic [63:0]     first_expected;

        seen = received[row][column];
        if (skip_allowed && seen[48])
          candidates.push_back(no_data_result());
        else begin
          candidates.push_back(primary[row][column]);
          if (alternates.exists(row * COLUMNS + column))
            foreach (alternates[row * COLUMNS + column][index])
              candidates.push_back(alternates[row * COLUMNS + column][index]);
        end
        choices = relabel_choices;
        if (choices.size() == 0)
          choices.push_back(default_relabel);

        match_found = 1'b0;
        foreach (choices[choice])
          foreach (candidates[index]) begin
            bit          relabeled;
            logic [63:0] expected;
            relabeled = 1'b0;
            for (int neighbor_row = row - 2; neighbor_row <= row + 2; neighbor_row++)
              for (int neighbor_column = column - 2; neighbor_column <= column + 2; neighbor_column++) begin
                if ((neighbor_row == row && neighbor_column == column) || neighbor_row < 0 ||
                    neighbor_row >= ROWS || neighbor_column < 0 || neighbor_column >= COLUMNS)
                  continue;
                if (relabel_applies(candidates[index], neighbor_base(neighbor_row, neighbor_column, skip_allowed),
                                    choices[choice]))
                  relabeled = 1'b1;
              end
            expected = pack_point(row, column, candidates[index], relabeled);
            if (choice == 0 && index == 0) begin
              first_expected = expected;
              if (relabeled)
                relabels_expected++;
            end
            if (expected === seen)
              match_found = 1'b1;
          end
        if (!match_found)
          messages.push_back($sformatf("frame %0d point row %0d column %0d (zone %0d, partition %0d, slot %0d):\n    seen     %s\n    expected %s",
                                       number, row, column, (row / 2) * 15 + (column % 30) / 2, column / 30,
                                       (row % 2) * 2 + column % 2, point_text(seen), point_text(first_expected)));
        relabeled_count += seen[47];
        saturated_count += seen[49];
        no_data_count += seen[48];
        if (seen[36:23] != 0)
          peak_count++;
      end

      if (row % 2 == 1)
        for (int column = 0; column < COLUMNS; column += 2) begin
          int zone;
          int partition;
          int no_data;
          zone = (row / 2) * 15 + (column % 30) / 2;
          partition = column / 30;
          no_data = received[row - 1][column][48] + received[row - 1][column + 1][48] +
                    received[row][column][48] + received[row][column + 1][48];
          if (no_data != 0 && no_data != 4)
            messages.push_back($sformatf("frame %0d zone %0d partition %0d: %0d of 4 pixels flagged no data",
                                         number, zone, partition, no_data));
          if (no_data == 0 && writes_missing[zone][partition])
            messages.push_back($sformatf("frame %0d zone %0d partition %0d: timestamps were not written but the zone was not skipped",
                                         number, zone, partition));
        end
    endfunction

    function new(int number);
      this.number = number;
      zones_closed = 0;
      relabels_expected = 0;
      relabeled_count = 0;
      saturated_count = 0;
      no_data_count = 0;
      peak_count = 0;
      received_count = 0;
      order_reported = 1'b0;
      foreach (primary[row, column])
        primary[row][column] = '{default: 0};
    endfunction
  endclass

  class zone_record;
    int            serial;
    int            zone;
    frame_record   frame;
    longint        start_edge;
    int            hist [PARTITIONS][4][BINS];
    int            shots [4];
    int            hits [PARTITIONS];
    config_regs_t  commit_choices [$];
    bit            commit_known;
    bit            commit_only;           // zone start in the clear, seen by the commit alone
    lane_config_t  extra_settings [$];    // further settings a test allows for this zone's drain
  endclass

  class update_entry;
    longint      clock_edge;
    int          partition;
    int          side;
    int          address;
    int          half;
    int          value;
    int          serial;
    int          zone;
    frame_record frame;
    bit          read_seen;
  endclass

  class drain_episode;
    bit     active;
    int     bank;
    longint first_edge;
    longint last_edge;
    int     reads;
    int     next_address [2];
    bit     east_started;
    bit     order_reported;
  endclass

  typedef relabel_config_t relabel_list_t [$];

  // MODEL STATE
  zone_record   current_zone;
  zone_record   commit_queue [$];
  zone_record   close_queue [$];
  zone_record   last_committed;
  frame_record  frames [$];
  frame_record  building_frame;
  update_entry  pending_updates [$];
  drain_episode episodes [PARTITIONS];
  int           zone_bank [longint];
  int           zone_sequence = 0;
  int           reset_serial = 0;        // last zone serial before the latest core reset
  int           frame_number = 0;
  int           next_zone_expected = -1;
  bit           accumulate_enabled = 1'b0;
  bit           first_zone_pending = 1'b1;
  bit           early_timestamps_allowed = 1'b0;
  bit           clear_end_open = 1'b0;   // a test judges zone starts in the last cycles of the clear
  int           early_timestamps = 0;     // taken after the clear, before the first zone start
  bit           skip_allowed = 1'b0;
  bit           drain_strict = 1'b0;
  int           dropped_expected [PARTITIONS];
  bit           dropped_known = 1'b1;
  longint       reset_release_edge = 0;
  bit           core_in_reset = 1'b0;
  bit           finished = 1'b0;
  bit           bench_started = 1'b0;   // the first reset has been applied
  longint       unknown_before_reset = -1;

  // measurements
  int           update_latency_max = 0;
  int           update_count = 0;
  int           drain_cycles_max = 0;
  int           drain_count = 0;
  longint       ts_stall_cycles = 0;
  int           collisions_seen = 0;
  int           frames_completed = 0;
  int           points_received = 0;
  longint       first_point_edge = -1;
  longint       last_point_edge = -1;
  int           points_relabeled = 0;
  int           points_saturated = 0;
  int           points_no_data = 0;
  int           points_with_peak = 0;
  int           relabel_expected = 0;

  // clear coverage after reset
  bit           cleared [PARTITIONS][4][BINS][2];
  bit           clear_checked = 1'b1;

  // macro identification
  int           macro_partition [int];
  int           macro_hist [int];

  initial begin
    foreach (episodes[partition])
      episodes[partition] = new();
    foreach (dropped_expected[partition])
      dropped_expected[partition] = 0;
  end

  function automatic int path_digit(string path, string key);
    for (int index = 0; index + key.len() < path.len(); index++)
      if (path.substr(index, index + key.len() - 1) == key) begin
        byte digit;
        digit = path.getc(index + key.len());
        if (digit >= "0" && digit <= "9")
          return digit - "0";
      end
    return -1;
  endfunction

  function automatic bit place_macro(int macro_id, output int partition, output int hist);
    if (!macro_partition.exists(macro_id)) begin
      string path;
      path = macro_paths[macro_id];
      macro_partition[macro_id] = path_digit(path, "u_part");
      macro_hist[macro_id] = path_digit(path, "u_hist");
      if (macro_words[macro_id] == 512 && (macro_partition[macro_id] < 0 || macro_hist[macro_id] < 0))
        fail($sformatf("histogram macro %s is not under u_partN.u_histN", path));
    end
    partition = macro_partition[macro_id];
    hist = macro_hist[macro_id];
    return macro_words[macro_id] == 512 && partition >= 0 && hist >= 0;
  endfunction

  function automatic int histogram_macro_count();
    int count;
    count = 0;
    foreach (macro_paths[macro_id]) begin
      int partition;
      int hist;
      if (place_macro(macro_id, partition, hist))
        count++;
    end
    return count;
  endfunction

  // ZONES
  function automatic int rows_final(int zones_closed);
    int tile_rows;
    if (zones_closed >= ZONES)
      return ROWS;
    tile_rows = zones_closed / 15;
    return (tile_rows >= 1) ? 2 * tile_rows - 2 : 0;
  endfunction

  // The partitions ignore zone starts in reset and during the clear, but the
  // commit takes those after the synchronized reset releases at the second
  // edge. Near the end of the clear the partitions may take one, which the
  // model cannot follow.
  function automatic void model_clear_zone_start(int zone, longint clock_edge);
    zone_record record;
    if (clock_edge <= reset_release_edge + 2)
      return;
    if (clock_edge >= reset_release_edge + READY_RISE - 4) begin
      if (!clear_end_open)
        fail($sformatf("bench sent a zone start %0d cycles after reset, in the last cycles of the clear",
                       clock_edge - reset_release_edge));
      return;
    end
    record = new();
    record.serial = ++zone_sequence;
    record.zone = zone;
    record.start_edge = clock_edge;
    record.commit_known = 1'b0;
    record.commit_only = 1'b1;
    commit_queue.push_back(record);
  endfunction

  function automatic void model_zone_start(int zone, longint clock_edge);
    zone_record record;

    if (!accumulate_enabled) begin
      model_clear_zone_start(zone, clock_edge);
      return;
    end
    if (current_zone != null)
      close_queue.push_back(current_zone);

    record = new();
    record.serial = ++zone_sequence;
    record.zone = zone;
    record.start_edge = clock_edge;
    record.commit_known = 1'b0;
    record.commit_only = 1'b0;
    foreach (record.hits[partition])
      record.hits[partition] = 0;
    record.shots = '{default: 0};

    // frame membership
    if (zone == 0) begin
      building_frame = new(++frame_number);
      building_frame.default_relabel = relabel_settings(CONFIG_DEFAULTS);
      frames.push_back(building_frame);
    end else if (building_frame != null && zone != next_zone_expected) begin
      fail($sformatf("bench sent zone %0d where zone %0d was due", zone, next_zone_expected));
      building_frame = null;
    end
    record.frame = building_frame;
    next_zone_expected = (zone + 1) % ZONES;
    if (zone == ZONES - 1)
      building_frame = null;

    // Predict the bank: with no overrun the banks alternate, except across a reset.
    if (!skip_allowed && record.serial - 1 > reset_serial)
      for (int partition = 0; partition < PARTITIONS; partition++)
        if (zone_bank.exists(longint'(record.serial - 1) * 4 + partition))
          zone_bank[longint'(record.serial) * 4 + partition] =
            1 - zone_bank[longint'(record.serial - 1) * 4 + partition];

    // the first zone start after the clear opens bank 0
    if (first_zone_pending)
      for (int partition = 0; partition < PARTITIONS; partition++)
        zone_bank[longint'(record.serial) * 4 + partition] = 0;
    first_zone_pending = 1'b0;

    current_zone = record;
    commit_queue.push_back(record);
  endfunction

  // The core commits the registers that hold in the cycle after the zone start.
  // A write near that cycle may land either way, and an AXI reset near it may
  // block the commit, which keeps the settings committed before.
  function automatic void commit_zone(zone_record record);
    config_regs_t choices [$];
    config_regs_t previous [$];

    for (longint clock_edge = record.start_edge - 2; clock_edge <= record.start_edge + 6; clock_edge++) begin
      config_regs_t regs;
      bit           found;
      regs = regs_at(clock_edge);
      found = 1'b0;
      foreach (choices[index])
        if (same_regs(choices[index], regs))
          found = 1'b1;
      if (!found)
        choices.push_back(regs);
    end
    if (last_committed != null && last_committed.serial > reset_serial)
      previous = last_committed.commit_choices;
    else
      previous.push_back(CONFIG_DEFAULTS);
    // an AXI reset low from before the zone start to the commit blocks it
    if (axi_reset_covers(record.start_edge, 1, 3))
      choices = previous;
    else if (axi_reset_near(record.start_edge, 6, 8)) begin
      foreach (previous[index]) begin
        bit found;
        found = 1'b0;
        foreach (choices[other])
          if (same_regs(choices[other], previous[index]))
            found = 1'b1;
        if (!found)
          choices.push_back(previous[index]);
      end
    end
    record.commit_choices = choices;
    record.commit_known = 1'b1;
    last_committed = record;
  endfunction

  function automatic void close_zone(zone_record record, zone_record next);
    lane_config_t settings [$];

    foreach (next.commit_choices[index]) begin
      lane_config_t candidate;
      bit           found;
      candidate = lane_settings(next.commit_choices[index]);
      found = 1'b0;
      foreach (settings[other])
        if (settings[other] == candidate)
          found = 1'b1;
      if (!found)
        settings.push_back(candidate);
    end
    foreach (record.extra_settings[index])
      settings.push_back(record.extra_settings[index]);

    if (record.frame == null)
      return;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      record.frame.had_hits[record.zone][partition] = record.hits[partition] > 0;
      for (int slot = 0; slot < 4; slot++) begin
        int            row;
        int            column;
        pixel_result_t results [$];
        row = (record.zone / 15) * 2 + slot / 2;
        column = partition * 30 + (record.zone % 15) * 2 + slot % 2;
        foreach (settings[index]) begin
          pixel_result_t result;
          bit            found;
          if (index > 0 && histogram_empty(record.hist[partition][slot]))
            break;
          result = histogram_empty(record.hist[partition][slot]) ? '{default: 0}
                   : lane(record.hist[partition][slot], record.shots, settings[index]);
          found = 1'b0;
          foreach (results[other])
            if (same_result(results[other], result))
              found = 1'b1;
          if (!found)
            results.push_back(result);
        end
        record.frame.primary[row][column] = results[0];
        if (results.size() > 1) begin
          results.delete(0);
          record.frame.alternates[row * COLUMNS + column] = results;
        end
      end
    end
    record.frame.zones_closed++;
  endfunction

  function automatic void advance_zone_records();
    while (commit_queue.size() > 0) begin
      zone_record record;
      record = commit_queue[0];
      if (edge_count < record.start_edge + 10)
        break;
      void'(commit_queue.pop_front());
      commit_zone(record);
      if (!record.commit_only && close_queue.size() > 0) begin
        zone_record closing;
        closing = close_queue.pop_front();
        close_zone(closing, record);
      end
    end
  endfunction

  // TIMESTAMPS AND SHOTS
  function automatic void model_shot(int subphase);
    if (current_zone == null)
      return;
    current_zone.shots[subphase] = saturate16(current_zone.shots[subphase] + 1);
  endfunction

  function automatic void model_timestamp(int partition, logic [11:0] pixel, logic [6:0] code, int subphase,
                                          longint clock_edge);
    logic [6:0]  row;
    logic [4:0]  column;
    int          slot;
    int          address;
    update_entry entry;

    if (current_zone == null && early_timestamps_allowed) begin
      early_timestamps++;
      return;
    end
    if (current_zone == null) begin
      fail("bench sent a timestamp earlier the first zone start");
      dropped_known = 1'b0;
      return;
    end
    row = pixel[11:5];
    column = pixel[4:0];
    if (row[6:1] != current_zone.zone / 15 || column[4:1] != current_zone.zone % 15) begin
      dropped_expected[partition] = saturate16(dropped_expected[partition] + 1);
      return;
    end
    slot = row[0] * 2 + column[0];
    address = code * 4 + subphase;
    current_zone.hist[partition][slot][address] = saturate16(current_zone.hist[partition][slot][address] + 1);
    current_zone.hits[partition]++;

    entry = new();
    entry.clock_edge = clock_edge;
    entry.partition = partition;
    entry.side = row[0];
    entry.address = address;
    entry.half = column[0];
    entry.value = current_zone.hist[partition][slot][address];
    entry.serial = current_zone.serial;
    entry.zone = current_zone.zone;
    entry.frame = current_zone.frame;
    entry.read_seen = 1'b0;
    pending_updates.push_back(entry);
  endfunction

  // MACRO ACCESSES
  function automatic void histogram_write(int partition, int hist, int address, logic [31:0] data,
                                          logic [31:0] mask, longint clock_edge);
    int  side;
    int  bank;
    int  half;
    int  value;
    int  found;

    side = hist / 2;
    bank = hist % 2;
    if (mask == 32'h0000_FFFF && data[15:0] != 16'h0) begin
      half = 0;
      value = data[15:0];
    end else if (mask == 32'hFFFF_0000 && data[31:16] != 16'h0) begin
      half = 1;
      value = data[31:16];
    end else if ((data & mask) == 32'h0) begin
      if (!accumulate_enabled)
        for (int bit_half = 0; bit_half < 2; bit_half++)
          if (mask[bit_half * 16 +: 16] == 16'hFFFF)
            cleared[partition][hist][address][bit_half] = 1'b1;
      return;
    end else begin
      fail($sformatf("partition %0d macro u_hist%0d: write of 0x%08h mask 0x%08h at %0d is neither an update nor a clear",
                     partition, hist, data, mask, address));
      return;
    end

    if (core_in_reset || !accumulate_enabled)
      return;
    found = -1;
    foreach (pending_updates[index])
      if (pending_updates[index].partition == partition && pending_updates[index].side == side &&
          pending_updates[index].address == address && pending_updates[index].half == half) begin
        found = index;
        break;
      end
    if (found < 0) begin
      fail($sformatf("partition %0d macro u_hist%0d: update write of %0d at bin %0d half %0d with no timestamp",
                     partition, hist, value, address, half));
      return;
    end

    begin
      update_entry entry;
      int          latency;
      longint      key;
      entry = pending_updates[found];
      pending_updates.delete(found);
      latency = int'(clock_edge - entry.clock_edge) + 1;
      update_count++;
      if (latency > update_latency_max)
        update_latency_max = latency;
      if (latency > UPDATE_BOUND)
        fail($sformatf("partition %0d: update of bin %0d took %0d cycles, bound %0d",
                       partition, address, latency, UPDATE_BOUND));
      if (value != entry.value)
        fail($sformatf("partition %0d zone %0d slot %0d bin %0d: count written %0d, expected %0d",
                       partition, entry.zone, side * 2 + half, address, value, entry.value));
      key = longint'(entry.serial) * 4 + partition;
      if (zone_bank.exists(key) && zone_bank[key] != bank)
        fail($sformatf("partition %0d zone %0d: update written to bank %0d, expected bank %0d",
                       partition, entry.zone, bank, zone_bank[key]));
      else
        zone_bank[key] = bank;
    end
  endfunction

  function automatic void close_episode(int partition);
    drain_episode episode;
    int           cycles;
    episode = episodes[partition];
    if (episode.reads != drain_reads) begin
      fail($sformatf("partition %0d: drain of bank %0d read %0d words, expected %0d",
                     partition, episode.bank, episode.reads, drain_reads));
    end else begin
      cycles = int'(episode.last_edge - episode.first_edge) + 1;
      drain_count++;
      if (cycles > drain_cycles_max)
        drain_cycles_max = cycles;
      if (drain_strict && cycles * lanes > DRAIN_BOUND)
        fail($sformatf("partition %0d: drain took %0d cycles with %0d lanes, bound %0d",
                       partition, cycles, lanes, DRAIN_BOUND));
    end
    episode.active = 1'b0;
  endfunction

  function automatic void drain_read(int partition, int side, int bank, int address, longint clock_edge);
    drain_episode episode;
    episode = episodes[partition];
    if (episode.active && episode.bank != bank)
      close_episode(partition);
    if (!episode.active) begin
      episode.active = 1'b1;
      episode.bank = bank;
      episode.first_edge = clock_edge;
      episode.reads = 0;
      episode.next_address = '{0, 0};
      episode.east_started = 1'b0;
      episode.order_reported = 1'b0;
    end
    if (!episode.order_reported && ((side == 0 && episode.east_started) || address != episode.next_address[side])) begin
      fail($sformatf("partition %0d: drain read of %s macro at %0d, expected %s macro at %0d",
                     partition, side ? "east" : "west", address,
                     episode.east_started ? "east" : "west", episode.next_address[episode.east_started]));
      episode.order_reported = 1'b1;
    end
    // The west macro takes half of the reads at either lane count, so a lane
    // count that differs from the design's shows here.
    if (side == 1 && !episode.east_started && episode.reads != drain_reads / 2)
      fail($sformatf("partition %0d: drain of bank %0d turned to the east macro after %0d reads, expected %0d with %0d lanes",
                     partition, bank, episode.reads, drain_reads / 2, lanes));
    if (side == 1)
      episode.east_started = 1'b1;
    episode.next_address[side] = (address + 1) % BINS;
    episode.reads++;
    episode.last_edge = clock_edge;
    if (episode.reads == drain_reads)
      close_episode(partition);
  endfunction

  function automatic void histogram_read(int partition, int hist, int address, longint clock_edge);
    int side;
    int bank;
    side = hist / 2;
    bank = hist % 2;
    if (core_in_reset || !accumulate_enabled)
      return;
    if (!(episodes[partition].active && episodes[partition].bank == bank))
      foreach (pending_updates[index]) begin
        update_entry entry;
        longint      key;
        longint      previous_key;
        bit          bank_possible;
        entry = pending_updates[index];
        key = longint'(entry.serial) * 4 + partition;
        previous_key = key - 4;
        // A zone with no write yet accumulates in the bank that the zone
        // before it did not use, so a drain starting in the same cycle on that
        // other bank is not taken for its read.
        if (zone_bank.exists(key))
          bank_possible = zone_bank[key] == bank;
        else if (entry.serial - 1 > reset_serial && zone_bank.exists(previous_key))
          bank_possible = zone_bank[previous_key] != bank;
        else
          bank_possible = 1'b1;
        if (entry.partition == partition && entry.side == side && entry.address == address &&
            !entry.read_seen && entry.clock_edge + 2 == clock_edge && bank_possible) begin
          entry.read_seen = 1'b1;
          return;
        end
      end
    drain_read(partition, side, bank, address, clock_edge);
  endfunction

  function automatic void process_records();
    access_t record;
    while (pop(record)) begin
      int partition;
      int hist;
      if (!place_macro(record.macro_id, partition, hist))
        continue;
      if (record.collision)
        collisions_seen++;
      if (record.port == "A" && record.kind == SRAM_WRITE)
        histogram_write(partition, hist, record.address, record.data, record.mask, edge_count);
      else if (record.port == "B" && record.kind == SRAM_READ)
        histogram_read(partition, hist, record.address, edge_count);
      else
        fail($sformatf("partition %0d macro u_hist%0d: %s on port %c", partition, hist,
                       record.kind == SRAM_READ ? "read" : "write", record.port));
    end
  endfunction

  function automatic void check_update_timeouts();
    while (pending_updates.size() > 0) begin
      update_entry entry;
      entry = pending_updates[0];
      if (edge_count - entry.clock_edge < WRITE_TIMEOUT)
        break;
      void'(pending_updates.pop_front());
      if (skip_allowed) begin
        if (entry.frame != null)
          entry.frame.writes_missing[entry.zone][entry.partition] = 1'b1;
      end else begin
        fail($sformatf("partition %0d zone %0d: no histogram write for the timestamp of cycle %0d (bin %0d, slot %0d)",
                       entry.partition, entry.zone, entry.clock_edge, entry.address, entry.side * 2 + entry.half));
      end
    end
  endfunction

  function automatic void check_clear();
    int missing;
    if (clear_checked)
      return;
    clear_checked = 1'b1;
    if (histogram_macro_count() != 16) begin
      fail($sformatf("found %0d histogram macros, expected 16", histogram_macro_count()));
      return;
    end
    missing = 0;
    foreach (cleared[partition, hist, address, half])
      if (!cleared[partition][hist][address][half])
        missing++;
    if (missing > 0)
      fail($sformatf("%0d histogram half-words were not cleared after reset", missing));
  endfunction

  // POINTS
  function automatic void compare_row(frame_record frame, int row);
    string messages [$];
    int    relabels;
    int    relabeled;
    int    saturated;
    int    no_data;
    int    peaks;
    relabels = frame.relabels_expected;
    relabeled = frame.relabeled_count;
    saturated = frame.saturated_count;
    no_data = frame.no_data_count;
    peaks = frame.peak_count;
    frame.compare(row, skip_allowed, messages);
    foreach (messages[index])
      fail(messages[index]);
    relabel_expected += frame.relabels_expected - relabels;
    points_relabeled += frame.relabeled_count - relabeled;
    points_saturated += frame.saturated_count - saturated;
    points_no_data += frame.no_data_count - no_data;
    points_with_peak += frame.peak_count - peaks;
  endfunction

  function automatic void receive_point(logic [63:0] point, longint clock_edge);
    frame_record frame;
    int          row;
    int          column;
    int          index;

    points_received++;
    if (first_point_edge < 0)
      first_point_edge = clock_edge;
    last_point_edge = clock_edge;
    if (frames.size() == 0) begin
      fail($sformatf("point with no frame started at zone 0: %s", point_text(point)));
      return;
    end
    frame = frames[0];
    index = frame.received_count;
    row = index / COLUMNS;
    column = index % COLUMNS;
    if ((point[63:57] != row || point[56:50] != column) && !frame.order_reported) begin
      fail($sformatf("frame %0d: point for row %0d column %0d where row %0d column %0d was due",
                     frame.number, point[63:57], point[56:50], row, column));
      frame.order_reported = 1'b1;
    end
    if (row >= rows_final(frame.zones_closed))
      fail($sformatf("frame %0d: point of row %0d earlier the row is final (%0d zones complete)",
                     frame.number, row, frame.zones_closed));
    if (index == 0)
      frame.relabel_choices = relabel_choices_at(clock_edge);
    frame.received[row][column] = point;
    frame.received_count++;
    if (column == COLUMNS - 1) begin
      if (row >= 2)
        compare_row(frame, row - 2);
      if (row == ROWS - 1) begin
        compare_row(frame, ROWS - 2);
        compare_row(frame, ROWS - 1);
      end
    end
    if (frame.received_count == ROWS * COLUMNS) begin
      frames_completed++;
      void'(frames.pop_front());
    end
  endfunction

  // Relabel settings are latched at a frame's first point from the settings
  // committed at the latest zone start.
  function automatic relabel_list_t relabel_choices_at(longint clock_edge);
    relabel_list_t   choices;
    zone_record      records [$];
    if (last_committed != null)
      records.push_back(last_committed);
    foreach (records[index])
      foreach (records[index].commit_choices[choice]) begin
        relabel_config_t candidate;
        bit              found;
        candidate = relabel_settings(records[index].commit_choices[choice]);
        found = 1'b0;
        foreach (choices[other])
          if (choices[other] == candidate)
            found = 1'b1;
        if (!found)
          choices.push_back(candidate);
      end
    if (choices.size() == 0)
      choices.push_back(relabel_settings(CONFIG_DEFAULTS));
    return choices;
  endfunction

  function automatic void flush_frames();
    foreach (frames[index]) begin
      frame_record frame;
      int          expected_points;
      frame = frames[index];
      expected_points = rows_final(frame.zones_closed) * COLUMNS;
      if (frame.received_count != expected_points)
        fail($sformatf("frame %0d: %0d points received, expected %0d (%0d zones complete)",
                       frame.number, frame.received_count, expected_points, frame.zones_closed));
      for (int row = 0; row < frame.received_count / COLUMNS; row++)
        compare_row(frame, row);
    end
  endfunction

  // CORE CYCLE
  // Inputs change at the falling edge, and the handshakes of the next rising
  // edge are booked from the values that hold then.
  bit          drive_zone_start = 1'b0;
  int          drive_zone = 0;
  int          drive_subphase = 0;
  bit          drive_shot = 1'b0;
  ts_event_t   ts_waiting [PARTITIONS][$];
  int          pt_ready_percent = 100;
  longint      pt_hold_until = -1;
  bit          zone_start_held = 1'b0;  // tc_zone_start high outside the zone plans
  bit          ready_seen_after_reset = 1'b0;
  longint      ready_rise_edge = 0;
  longint      core_reset_edge = 0;
  longint      core_reset_edges [$];    // core edges at which rst_n was asserted or released

  function automatic void clear_model();
    // rows already out are still checked
    foreach (frames[index])
      for (int row = 0; row < frames[index].received_count / COLUMNS; row++)
        compare_row(frames[index], row);
    current_zone = null;
    reset_serial = zone_sequence;
    commit_queue.delete();
    close_queue.delete();
    frames.delete();
    building_frame = null;
    pending_updates.delete();
    foreach (episodes[partition])
      episodes[partition].active = 1'b0;
    foreach (dropped_expected[partition])
      dropped_expected[partition] = 0;
    foreach (ts_waiting[partition])
      ts_waiting[partition].delete();
    next_zone_expected = -1;
    accumulate_enabled = 1'b0;
    first_zone_pending = 1'b1;
    ready_seen_after_reset = 1'b0;
  endfunction

  // register writes that a zone carries, queued at an offset into it
  axi_op_t zone_ops [$];
  int      zone_ops_offset = 60;

  // CORE ENGINE
  // One process owns the core inputs. It drives an eighth of a period after
  // each falling edge, so a test that wakes on cycle_done at that edge can
  // still change resets or plans for the coming cycle.
  event     cycle_done;
  zone_plan engine_plan;
  int       engine_offset;
  int       engine_next_event [PARTITIONS];

  function automatic void engine_apply_plan();
    zone_plan plan;
    if (engine_plan == null)
      return;
    plan = engine_plan;
    if (engine_offset == zone_ops_offset) begin
      foreach (zone_ops[index])
        axi_ops.push_back(zone_ops[index]);
      zone_ops.delete();
    end
    drive_zone_start = plan.start && engine_offset == 0;
    drive_zone = plan.zone;
    drive_subphase = plan.subphase[engine_offset];
    drive_shot = plan.shot[engine_offset];
    for (int partition = 0; partition < PARTITIONS; partition++)
      while (engine_next_event[partition] < plan.events[partition].size() &&
             plan.events[partition][engine_next_event[partition]].offset <= engine_offset) begin
        ts_waiting[partition].push_back(plan.events[partition][engine_next_event[partition]]);
        engine_next_event[partition]++;
      end
    engine_offset++;
    if (engine_offset >= plan.length)
      engine_plan = null;
  endfunction

  function automatic void drive_and_book();
    longint next_edge;
    next_edge = edge_count + 1;

    // drive
    tc_zone_start = drive_zone_start || zone_start_held;
    tc_zone = 10'(drive_zone);
    tc_subphase = 2'(drive_subphase);
    tc_shot = drive_shot;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (ts_waiting[partition].size() > 0) begin
        ts_valid[partition] = 1'b1;
        ts_pixel[partition] = ts_waiting[partition][0].pixel;
        ts_code[partition] = ts_waiting[partition][0].code;
      end else begin
        ts_valid[partition] = 1'b0;
        ts_pixel[partition] = 12'(random_next());
        ts_code[partition] = 7'(random_next());
      end
    end
    pt_ready = (pt_hold_until >= next_edge) ? 1'b0 : random_chance(pt_ready_percent);

    // port checks and start-up
    if (!bench_started) begin
      drive_zone_start = 1'b0;
      drive_shot = 1'b0;
      return;
    end
    if (!rst_n) begin
      if (edge_count > core_reset_edge + 1 && (ts_ready !== 1'b0 || pt_valid !== 1'b0))
        fail($sformatf("core port active in reset: ts_ready %b pt_valid %b", ts_ready, pt_valid));
    end else if (!ready_seen_after_reset) begin
      if (pt_valid !== 1'b0)
        fail("pt_valid high before the clear after reset ended");
      if (ts_ready === 1'b1) begin
        ready_seen_after_reset = 1'b1;
        ready_rise_edge = edge_count;
        accumulate_enabled = 1'b1;
        if (edge_count - reset_release_edge > CLEAR_LIMIT)
          fail($sformatf("ts_ready rose %0d cycles after reset, limit %0d",
                         edge_count - reset_release_edge, CLEAR_LIMIT));
        check_clear();
      end else if (edge_count - reset_release_edge == CLEAR_LIMIT + 1) begin
        fail("ts_ready did not rise after reset");
      end
    end else if (ts_ready !== 1'b1) begin
      ts_stall_cycles++;
    end

    // book the handshakes of the coming edge
    if (rst_n) begin
      if (tc_zone_start)
        model_zone_start(drive_zone, next_edge);
      if (tc_shot)
        model_shot(drive_subphase);
      for (int partition = 0; partition < PARTITIONS; partition++)
        if (ts_valid[partition] && ts_ready === 1'b1) begin
          model_timestamp(partition, ts_pixel[partition], ts_code[partition], drive_subphase, next_edge);
          void'(ts_waiting[partition].pop_front());
        end
      if (pt_valid === 1'b1 && pt_ready)
        receive_point(pt_data, next_edge);
    end
    drive_zone_start = 1'b0;
    drive_shot = 1'b0;
  endfunction

  initial begin : core_engine
    @(negedge clk);
    forever begin
      #(period_ns / 8.0);
      engine_requests();
      engine_apply_plan();
      drive_and_book();
      @(negedge clk);
      if (!bench_started)
        clear();
      process_records();
      check_update_timeouts();
      advance_zone_records();
      if (edge_count > cycle_limit && !finished) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      -> cycle_done;
    end
  end

  task automatic core_cycle();
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      core_cycle();
  endtask

  task automatic play_zone(zone_plan plan);
    foreach (engine_next_event[partition])
      engine_next_event[partition] = 0;
    engine_offset = 0;
    engine_plan = plan;
    while (engine_plan != null)
      @(cycle_done);
  endtask

  // CORE RESET
  // The engine clears its model on request, so that work has one call site.
  bit model_clear_request = 1'b0;
  bit clear_watch_request = 1'b0;

  task automatic core_reset_assert();
    bench_started = 1'b1;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = edge_count;
    core_reset_edges.push_back(edge_count);
    model_clear_request = 1'b1;
    clear_checked = 1'b1;
  endtask

  task automatic core_reset_release();
    if (unknown_before_reset < 0)
      unknown_before_reset = unknown_count;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release_edge = edge_count;
    core_reset_edges.push_back(edge_count);
    clear_watch_request = 1'b1;
  endtask

  function automatic void engine_requests();
    if (model_clear_request) begin
      model_clear_request = 1'b0;
      clear_model();
    end
    if (clear_watch_request) begin
      clear_watch_request = 1'b0;
      foreach (cleared[partition, hist, address, half])
        cleared[partition][hist][address][half] = 1'b0;
      clear_checked = 1'b0;
    end
  endfunction

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready_seen_after_reset && waited < CLEAR_LIMIT + 10) begin
      core_cycle();
      waited++;
    end
  endtask
