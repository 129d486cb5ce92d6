package frs_model_pkg;

  localparam int FLOW_BANKS = 6;
  localparam int DEDUP_BANKS = 4;
  localparam int ROWS = 256;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // hash constants, [stage][configuration]
  localparam int ROTATE_B [4][4] = '{
    '{5, 11, 17, 23},
    '{9, 21, 3, 14},
    '{18, 2, 25, 12},
    '{30, 13, 8, 20}
  };
  localparam int ROTATE_C [4][4] = '{
    '{13, 7, 27, 19},
    '{26, 16, 10, 6},
    '{4, 29, 15, 22},
    '{11, 24, 31, 1}
  };
  localparam bit [31:0] STAGE_KEY [4][4] = '{
    '{32'h9E3779B9, 32'h85EBCA6B, 32'hC2B2AE35, 32'h27D4EB2F},
    '{32'h165667B1, 32'hD3A2646C, 32'hFD7046C5, 32'hB55A4F09},
    '{32'h7FEB352D, 32'h846CA68B, 32'h94D049BB, 32'h2545F491},
    '{32'h68E31DA4, 32'hB5297A4D, 32'h1B56C4E9, 32'h5BD1E995}
  };

  // register map
  localparam bit [9:0] ADDR_CONTROL = 10'h100;
  localparam bit [9:0] ADDR_FLUSH = 10'h101;
  localparam bit [9:0] ADDR_FLOW_PRESCALE = 10'h102;
  localparam bit [9:0] ADDR_DEDUP_PRESCALE = 10'h103;
  localparam bit [9:0] ADDR_FLOW_TIMEOUT = 10'h104;
  localparam bit [9:0] ADDR_DEDUP_WINDOW = 10'h105;
  localparam bit [9:0] ADDR_STATUS = 10'h106;
  localparam bit [9:0] ADDR_DESCRIPTORS = 10'h108;
  localparam bit [9:0] ADDR_NEW_FLOWS = 10'h109;
  localparam bit [9:0] ADDR_HITS = 10'h10A;
  localparam bit [9:0] ADDR_DUPLICATES = 10'h10B;
  localparam bit [9:0] ADDR_NOT_TRACKED = 10'h10C;
  localparam bit [9:0] ADDR_AGED_OUT = 10'h10D;

  typedef struct {
    bit [103:0] key;
    bit valid;
    bit [7:0] index;
    longint last_seen;
    bit [2:0] state;
  } flow_entry_t;

  typedef struct {
    bit [31:0] signature;
    bit [12:0] tag;
    bit [1:0] tap;
    longint recorded;
    bit valid;
  } dedup_entry_t;

  typedef struct {
    bit [63:0] decision;
    bit [7:0] index;
    bit duplicate;
    longint accepted;
    longint aged_total;
    int flow_bank;
    int flow_row;
    int dedup_bank;
  } prediction_t;

  typedef struct {
    bit [31:0] value;
    longint sent;
    longint answered;
  } map_write_t;

  // class methods stay out of line in Verilator, which keeps the bench small
  class frs_rules;
    static function bit [31:0] rotl(bit [31:0] x, int n);
      bit [63:0] twice;
      twice = {x, x};
      return twice[63 - n -: 32];
    endfunction

    static function void frs_hash(input bit [103:0] key, input bit [31:0] signature, input bit [1:0] cfg,
                                  output bit [15:0] bucket, output bit [12:0] tag, output bit [15:0] dindex,
                                  output bit [31:0] offset);
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] c;
      bit [31:0] next_a;
      bit [31:0] next_b;
      bit [31:0] next_c;
      bit [31:0] b3;
      bit [31:0] c3;
      bit [31:0] h;
      bit [31:0] d;

      a = key[31:0];
      b = key[63:32];
      c = {key[79:64], key[95:80]} ^ {24'h0, key[103:96]};
      b3 = 0;
      c3 = 0;
      for (int k = 0; k < 4; k++) begin
        next_a = a + c;
        next_b = frs_rules::rotl(b, ROTATE_B[k][cfg]) ^ a;
        next_c = frs_rules::rotl(c, ROTATE_C[k][cfg]) ^ b ^ STAGE_KEY[k][cfg];
        a = next_a;
        b = next_b;
        c = next_c;
        if (k == 2) begin
          b3 = b;
          c3 = c;
        end
      end

      h = a ^ b;
      bucket = h[31:16] ^ h[15:0];
      tag = c[12:0];
      offset = b3 ^ c3;
      d = signature + offset;
      dindex = d[31:16] ^ d[15:0];
    endfunction

    static function int flow_bank_of(bit [15:0] bucket);
      int product;
      product = int'(bucket[15:8]) * FLOW_BANKS;
      return product >> 8;
    endfunction

    // flags: 0 SYN, 1 ACK, 2 FIN, 3 RST
    static function bit [2:0] tcp_next(bit [2:0] state, bit [3:0] flags);
      if (flags[3])
        return 3'd4;
      if (flags[2] && state == 3'd3)
        return 3'd4;
      if (flags[2])
        return 3'd3;
      if (flags[0] && !flags[1])
        return 3'd1;
      if (flags[1] && (state == 3'd1 || state == 3'd5))
        return 3'd2;
      return state;
    endfunction
  endclass

  class frs_model;
    int unsigned flow_prescale;
    int unsigned dedup_prescale;
    int unsigned flow_timeout;
    int unsigned dedup_window;
    bit enable;
    bit [1:0] configuration;
    bit flush_pending;
    bit [1:0] flush_next;
    bit [1:0] flush_from;
    bit started;
    longint start_cycle;

    flow_entry_t flow_table [FLOW_BANKS][ROWS][2];
    dedup_entry_t dedup_table [DEDUP_BANKS][ROWS];
    bit [31:0] map_base [ROWS];
    map_write_t map_log [ROWS][$];

    longint descriptors;
    longint new_flows;
    longint hits;
    longint duplicates;
    longint not_tracked;
    longint aged_lookups;
    longint aged_flushed_low;
    longint aged_flushed_high;

    function new();
      reset();
    endfunction

    function void clear_tables();
      for (int bank = 0; bank < FLOW_BANKS; bank++)
        for (int row = 0; row < ROWS; row++)
          for (int way = 0; way < 2; way++) begin
            flow_table[bank][row][way].key = 0;
            flow_table[bank][row][way].valid = 0;
            flow_table[bank][row][way].index = 0;
            flow_table[bank][row][way].last_seen = 0;
            flow_table[bank][row][way].state = 0;
          end
      for (int bank = 0; bank < DEDUP_BANKS; bank++)
        for (int row = 0; row < ROWS; row++) begin
          dedup_table[bank][row].signature = 0;
          dedup_table[bank][row].tag = 0;
          dedup_table[bank][row].tap = 0;
          dedup_table[bank][row].recorded = 0;
          dedup_table[bank][row].valid = 0;
        end
    endfunction

    function void reset();
      flow_prescale = 1023;
      dedup_prescale = 0;
      flow_timeout = 2047;
      dedup_window = 1024;
      enable = 0;
      configuration = 0;
      flush_pending = 0;
      flush_next = 0;
      flush_from = 0;
      started = 0;
      start_cycle = 0;
      clear_tables();
      for (int row = 0; row < ROWS; row++) begin
        map_base[row] = 0;
        map_log[row].delete();
      end
      descriptors = 0;
      new_flows = 0;
      hits = 0;
      duplicates = 0;
      not_tracked = 0;
      aged_lookups = 0;
      aged_flushed_low = 0;
      aged_flushed_high = 0;
    endfunction

    function void start(longint cycle);
      started = 1;
      start_cycle = cycle;
    endfunction

    function longint flow_time(longint cycle);
      return (cycle - start_cycle) / (longint'(flow_prescale) + 1);
    endfunction

    function longint dedup_time(longint cycle);
      return (cycle - start_cycle) / (longint'(dedup_prescale) + 1);
    endfunction

    // valid entries older than age_over
    function longint count_stale(longint now_cycle, longint age_over);
      longint now_time;
      longint count;
      now_time = flow_time(now_cycle);
      count = 0;
      for (int bank = 0; bank < FLOW_BANKS; bank++)
        for (int row = 0; row < ROWS; row++)
          for (int way = 0; way < 2; way++)
            if (flow_table[bank][row][way].valid && now_time - flow_table[bank][row][way].last_seen > age_over)
              count++;
      return count;
    endfunction

    // entries that a scan must have aged by now: one visit of every row in 1,024 ticks, also when a
    // lookup took the write slot of the visit
    function longint aged_must(longint now_cycle);
      if (!started)
        return 0;
      return count_stale(now_cycle, longint'(flow_timeout) + 256 + 1024 + 16);
    endfunction

    function longint aged_may(longint now_cycle);
      if (!started)
        return 0;
      return count_stale(now_cycle, longint'(flow_timeout) + 256);
    endfunction

    function void flush_start(bit [1:0] next_configuration);
      flush_pending = 1;
      flush_next = next_configuration;
      flush_from = configuration;
    endfunction

    // the clear happens somewhere between the write and the next acceptance
    function void flush_apply(longint cycle);
      if (!flush_pending)
        return;
      if (started) begin
        aged_flushed_low += aged_must(cycle);
        aged_flushed_high += aged_may(cycle);
      end
      clear_tables();
      configuration = flush_next;
      flush_pending = 0;
    endfunction

    function prediction_t accept(bit [175:0] desc, longint cycle);
      prediction_t result;
      bit [103:0] key;
      bit [7:0] rule_index;
      bit [3:0] flags;
      bit [31:0] signature;
      bit [1:0] tap;
      bit [11:0] packet;
      bit tcp;
      bit [15:0] bucket;
      bit [12:0] tag;
      bit [15:0] dindex;
      bit [31:0] offset;
      int bank;
      int row;
      int dedup_bank;
      int dedup_row;
      longint now_flow;
      longint now_dedup;
      bit live [2];
      bit expired [2];
      bit aged [2];
      int hit_way;
      int free_way;
      bit duplicate;
      bit is_new;
      bit is_hit;
      bit reused;
      bit [2:0] state;
      bit [7:0] index;

      flush_apply(cycle);

      key = desc[103:0];
      rule_index = desc[111:104];
      flags = desc[115:112];
      signature = desc[147:116];
      tap = desc[163:162];
      packet = desc[175:164];
      tcp = key[103:96] == 8'd6;

      frs_rules::frs_hash(key, signature, configuration, bucket, tag, dindex, offset);
      bank = frs_rules::flow_bank_of(bucket);
      row = bucket[7:0];
      dedup_bank = dindex[9:8];
      dedup_row = dindex[7:0];
      now_flow = flow_time(cycle);
      now_dedup = dedup_time(cycle);

      // dedup filter, on absolute time because the scan clears stale entries before the wrap
      duplicate = dedup_table[dedup_bank][dedup_row].valid
                  && dedup_table[dedup_bank][dedup_row].signature == signature
                  && dedup_table[dedup_bank][dedup_row].tag == tag
                  && dedup_table[dedup_bank][dedup_row].tap != tap
                  && now_dedup - dedup_table[dedup_bank][dedup_row].recorded <= longint'(dedup_window);
      if (!duplicate) begin
        dedup_table[dedup_bank][dedup_row].signature = signature;
        dedup_table[dedup_bank][dedup_row].tag = tag;
        dedup_table[dedup_bank][dedup_row].tap = tap;
        dedup_table[dedup_bank][dedup_row].recorded = now_dedup;
        dedup_table[dedup_bank][dedup_row].valid = 1;
      end

      // flow table, live and expired on absolute time for the same reason
      for (int way = 0; way < 2; way++) begin
        live[way] = flow_table[bank][row][way].valid
                    && now_flow - flow_table[bank][row][way].last_seen <= longint'(flow_timeout);
        expired[way] = flow_table[bank][row][way].valid && !live[way];
        aged[way] = !flow_table[bank][row][way].valid && flow_table[bank][row][way].state == 3'd7;
      end
      hit_way = -1;
      free_way = -1;
      for (int way = 1; way >= 0; way--) begin
        if (live[way] && flow_table[bank][row][way].key == key)
          hit_way = way;
        if (!live[way])
          free_way = way;
      end

      is_new = 0;
      is_hit = 0;
      reused = 0;
      if (hit_way >= 0) begin
        is_hit = 1;
        if (tcp)
          flow_table[bank][row][hit_way].state = frs_rules::tcp_next(flow_table[bank][row][hit_way].state, flags);
        flow_table[bank][row][hit_way].last_seen = now_flow;
        state = flow_table[bank][row][hit_way].state;
        index = flow_table[bank][row][hit_way].index;
        if (state == 3'd4) begin
          flow_table[bank][row][hit_way].valid = 0;
          flow_table[bank][row][hit_way].state = 3'd7;
          aged_lookups++;
        end
      end
      else begin
        state = tcp ? frs_rules::tcp_next(3'd5, flags) : 3'd0;
        index = rule_index;
        if (free_way >= 0) begin
          is_new = 1;
          reused = expired[free_way] || aged[free_way];
          if (expired[free_way])
            aged_lookups++;
          flow_table[bank][row][free_way].key = key;
          flow_table[bank][row][free_way].valid = 1;
          flow_table[bank][row][free_way].index = rule_index;
          flow_table[bank][row][free_way].last_seen = now_flow;
          flow_table[bank][row][free_way].state = state;
          // a closed new flow was never valid, so it is not counted
          if (state == 3'd4) begin
            flow_table[bank][row][free_way].valid = 0;
            flow_table[bank][row][free_way].state = 3'd7;
          end
        end
      end

      // age the other expired way
      for (int way = 0; way < 2; way++)
        if (way != hit_way && way != (is_new ? free_way : -1) && expired[way]) begin
          flow_table[bank][row][way].valid = 0;
          flow_table[bank][row][way].state = 3'd7;
          aged_lookups++;
        end

      descriptors++;
      if (is_hit)
        hits++;
      else if (is_new)
        new_flows++;
      else
        not_tracked++;
      if (duplicate)
        duplicates++;

      result.decision = 0;
      result.decision[43:32] = packet;
      result.decision[45:44] = tap;
      result.decision[48:46] = state;
      result.decision[49] = is_new;
      result.decision[50] = is_hit;
      result.decision[51] = duplicate;
      result.decision[52] = !is_new && !is_hit;
      result.decision[60:53] = index;
      result.decision[62:61] = configuration;
      result.decision[63] = reused;
      result.index = index;
      result.duplicate = duplicate;
      result.accepted = cycle;
      result.aged_total = aged_lookups;
      result.flow_bank = bank;
      result.flow_row = row;
      result.dedup_bank = dedup_bank;
      return result;
    endfunction

    // copy-map history: a decision whose release may overlap a write carries either value
    function void map_write_sent(int row, bit [31:0] value, longint cycle);
      map_write_t entry;
      entry.value = value;
      entry.sent = cycle;
      entry.answered = NEVER;
      map_log[row].push_back(entry);
    endfunction

    function void map_write_answered(int row, longint cycle, bit served);
      int last;
      last = map_log[row].size() - 1;
      if (last < 0)
        return;
      if (served)
        map_log[row][last].answered = cycle;
      else
        map_log[row].delete(last);
    endfunction

    function bit [31:0] map_value(int row);
      if (map_log[row].size() == 0)
        return map_base[row];
      return map_log[row][map_log[row].size() - 1].value;
    endfunction

    function void map_settle(int row, bit [31:0] value);
      map_base[row] = value;
      map_log[row].delete();
    endfunction

    function bit map_allows(int row, bit [31:0] mask, longint accepted, longint transferred);
      bit [31:0] allowed [$];
      allowed.push_back(map_base[row]);
      foreach (map_log[row][i]) begin
        if (map_log[row][i].sent > transferred)
          break;
        if (map_log[row][i].answered <= accepted)
          allowed.delete();
        allowed.push_back(map_log[row][i].value);
      end
      foreach (allowed[i])
        if (allowed[i] == mask)
          return 1;
      return 0;
    endfunction

    // registers: expected opcode (2 or 3), value and the bits that are exact
    function void register_read(bit [9:0] address, bit flush_known, bit flushing, bit ready_known, bit ready,
                                output bit [1:0] opcode, output bit [31:0] value, output bit [31:0] care);
      opcode = 2;
      value = 0;
      care = 32'hffff_ffff;
      case (address)
        ADDR_CONTROL:
          value = {31'd0, enable};
        ADDR_FLUSH: begin
          value = {23'd0, flushing, 6'd0, configuration};
          if (!flush_known)
            care = 32'hffff_fefc;
        end
        ADDR_FLOW_PRESCALE:
          value = flow_prescale;
        ADDR_DEDUP_PRESCALE:
          value = dedup_prescale;
        ADDR_FLOW_TIMEOUT:
          value = flow_timeout;
        ADDR_DEDUP_WINDOW:
          value = dedup_window;
        ADDR_STATUS: begin
          value = {29'd0, ready, flushing, started};
          if (!flush_known)
            care[1] = 0;
          if (!ready_known)
            care[2] = 0;
        end
        default: begin
          if (address < 10'h100)
            value = map_value(address);
          else if (address >= ADDR_DESCRIPTORS && address <= ADDR_AGED_OUT)
            care = 0;
          else begin
            opcode = 3;
          end
        end
      endcase
    endfunction

    function bit [1:0] register_write(bit [9:0] address, bit [31:0] data, bit flushing, bit apply);
      if (address < 10'h100)
        return 2;
      case (address)
        ADDR_CONTROL: begin
          if (apply)
            enable = data[0];
          return 2;
        end
        ADDR_FLUSH: begin
          if (flushing)
            return 3;
          if (apply)
            flush_start(data[1:0]);
          return 2;
        end
        ADDR_FLOW_PRESCALE, ADDR_DEDUP_PRESCALE, ADDR_FLOW_TIMEOUT, ADDR_DEDUP_WINDOW: begin
          if (started)
            return 3;
          if (apply)
            case (address)
              ADDR_FLOW_PRESCALE: flow_prescale = data[15:0];
              ADDR_DEDUP_PRESCALE: dedup_prescale = data[15:0];
              ADDR_FLOW_TIMEOUT: flow_timeout = data[10:0];
              default: dedup_window = data[14:0];
            endcase
          return 2;
        end
        default:
          return 3;
      endcase
    endfunction

    function bit [31:0] register_mask(bit [9:0] address);
      case (address)
        ADDR_CONTROL: return 32'h1;
        ADDR_FLUSH: return 32'h3;
        ADDR_FLOW_PRESCALE, ADDR_DEDUP_PRESCALE: return 32'hffff;
        ADDR_FLOW_TIMEOUT: return 32'h7ff;
        ADDR_DEDUP_WINDOW: return 32'h7fff;
        default: return 32'hffff_ffff;
      endcase
    endfunction
  endclass

endpackage
