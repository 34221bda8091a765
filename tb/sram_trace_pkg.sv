package sram_trace_pkg;

  // ACCESS RECORD
  typedef enum bit {SRAM_READ, SRAM_WRITE} access_kind_e;

  typedef struct {
    realtime      time_ns;
    string        path;        // %m of the macro model
    int           macro_id;    // index into macro_paths
    byte          port;        // "A" or "B"
    access_kind_e kind;
    int unsigned  address;
    logic [31:0]  data;        // written word, or the word returned by a read
    logic [31:0]  mask;        // bit mask of a write, all ones on a read
    bit           collision;   // read sampled on the edge of a write to its word
  } access_t;

  // INSTANCES
  string macro_paths[$];
  int    macro_words[$];

  // RECORDS AND COUNTERS
  access_t     accesses[$];
  bit          recording = 1'b1;
  int unsigned queue_limit = 1 << 20;
  longint unsigned lost_records;
  longint unsigned read_count;
  longint unsigned write_count;
  longint unsigned collision_count;
  longint unsigned unknown_count;    // accesses with an unknown control, address or mask

  function automatic int register_macro(string path, int words);
    macro_paths.push_back(path);
    macro_words.push_back(words);
    return macro_paths.size() - 1;
  endfunction

  function automatic void post(int macro_id, byte port, access_kind_e kind, int unsigned address,
                               logic [31:0] data, logic [31:0] mask, bit collision);
    access_t record;

    if (kind == SRAM_READ)
      read_count++;
    else
      write_count++;
    if (collision)
      collision_count++;
    if (!recording)
      return;

    // Keep the newest records when nobody reads the queue.
    if (accesses.size() >= queue_limit) begin
      void'(accesses.pop_front());
      lost_records++;
    end

    record.time_ns = $realtime;
    record.path = macro_paths[macro_id];
    record.macro_id = macro_id;
    record.port = port;
    record.kind = kind;
    record.address = address;
    record.data = data;
    record.mask = mask;
    record.collision = collision;
    accesses.push_back(record);
  endfunction

  // A read can be posted before the other port's write of the same edge is seen,
  // so that write marks the read afterwards.
  function automatic void mark_collision(int macro_id, byte port, logic [31:0] data);
    collision_count++;
    if (!recording)
      return;
    for (int index = accesses.size() - 1; index >= 0; index--) begin
      if (accesses[index].time_ns != $realtime)
        break;
      if (accesses[index].macro_id == macro_id && accesses[index].port == port &&
          accesses[index].kind == SRAM_READ) begin
        accesses[index].collision = 1'b1;
        accesses[index].data = data;
        break;
      end
    end
  endfunction

  function automatic void note_unknown();
    unknown_count++;
  endfunction

  function automatic bit pop(output access_t record);
    if (accesses.size() == 0)
      return 1'b0;
    record = accesses.pop_front();
    return 1'b1;
  endfunction

  function automatic void clear();
    accesses.delete();
  endfunction

endpackage
