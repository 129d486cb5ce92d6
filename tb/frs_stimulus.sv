package frs_stimulus_pkg;
  import frs_model_pkg::*;

  class frs_stimulus;
    bit [11:0] next_packet;
    bit [1:0] configuration;
    int map_rows [$];
    bit [103:0] flow_pool [$];
    bit [175:0] recent [$];

    function new();
      next_packet = 0;
      configuration = 0;
    endfunction

    function bit [103:0] random_key(int tcp_permille);
      bit [103:0] key;
      key[31:0] = $urandom;
      key[63:32] = $urandom;
      key[79:64] = 16'($urandom);
      key[95:80] = 16'($urandom);
      if ($urandom_range(999) < tcp_permille)
        key[103:96] = 8'd6;
      else
        case ($urandom_range(3))
          0: key[103:96] = 8'd17;
          1: key[103:96] = 8'd1;
          2: key[103:96] = 8'd47;
          default: key[103:96] = 8'($urandom);
        endcase
      return key;
    endfunction

    function void key_place(input bit [103:0] key, output int bank, output int row);
      bit [15:0] bucket;
      bit [12:0] tag;
      bit [15:0] dindex;
      bit [31:0] offset;
      frs_rules::frs_hash(key, 0, configuration, bucket, tag, dindex, offset);
      bank = frs_rules::flow_bank_of(bucket);
      row = bucket[7:0];
    endfunction

    function int row_of(bit [103:0] key);
      int bank;
      int row;
      key_place(key, bank, row);
      return row;
    endfunction

    function int dedup_slot(bit [103:0] key, bit [31:0] signature);
      bit [15:0] bucket;
      bit [12:0] tag;
      bit [15:0] dindex;
      bit [31:0] offset;
      frs_rules::frs_hash(key, signature, configuration, bucket, tag, dindex, offset);
      return dindex[9:0];
    endfunction

    // a signature that puts a key on a chosen dedup entry
    function bit [31:0] signature_for_slot(bit [103:0] key, int slot);
      bit [15:0] bucket;
      bit [12:0] tag;
      bit [15:0] dindex;
      bit [31:0] offset;
      bit [15:0] high;
      frs_rules::frs_hash(key, 0, configuration, bucket, tag, dindex, offset);
      high = 16'($urandom);
      return {high, high ^ 16'(slot)} - offset;
    endfunction

    // a signature that puts another key on the same dedup entry
    function bit [31:0] signature_sharing(bit [103:0] key, bit [31:0] signature, bit [103:0] other);
      bit [15:0] bucket;
      bit [12:0] tag;
      bit [15:0] dindex;
      bit [31:0] offset;
      bit [31:0] other_offset;
      frs_rules::frs_hash(key, 0, configuration, bucket, tag, dindex, offset);
      frs_rules::frs_hash(other, 0, configuration, bucket, tag, dindex, other_offset);
      return signature + offset - other_offset;
    endfunction

    // a random key for a given bank and row (-1 for any row)
    function bit [103:0] key_at(int bank, int row, int tcp_permille);
      bit [103:0] key;
      int key_bank;
      int key_row;
      forever begin
        key = random_key(tcp_permille);
        key_place(key, key_bank, key_row);
        if (key_bank == bank && (row < 0 || key_row == row))
          return key;
      end
    endfunction

    function bit [7:0] pick_rule();
      if (map_rows.size() > 0 && $urandom_range(99) < 85)
        return 8'(map_rows[$urandom_range(map_rows.size() - 1)]);
      return 8'($urandom);
    endfunction

    function bit [175:0] make_desc(bit [103:0] key, bit [7:0] rule, bit [3:0] flags, bit [31:0] signature,
                                   bit [1:0] tap);
      bit [175:0] desc;
      desc[103:0] = key;
      desc[111:104] = rule;
      desc[115:112] = flags;
      desc[147:116] = signature;
      desc[161:148] = 14'($urandom);
      desc[163:162] = tap;
      desc[175:164] = next_packet;
      next_packet++;
      return desc;
    endfunction

    function bit [175:0] random_desc(int tcp_permille);
      return make_desc(random_key(tcp_permille), pick_rule(), 4'($urandom), $urandom, 2'($urandom));
    endfunction

    // a copy of an earlier descriptor from another tap
    function bit [175:0] copy_from_tap(bit [175:0] original, bit [1:0] tap);
      bit [175:0] desc;
      desc = original;
      desc[163:162] = tap;
      desc[175:164] = next_packet;
      next_packet++;
      return desc;
    endfunction

    // random traffic with repeats, duplicates and fresh flows
    function bit [175:0] traffic(int new_permille, int duplicate_permille, int tcp_permille);
      bit [175:0] desc;
      bit [103:0] key;
      int pick;
      pick = $urandom_range(999);
      if (pick < duplicate_permille && recent.size() > 0) begin
        desc = recent[$urandom_range(recent.size() - 1)];
        return copy_from_tap(desc, desc[163:162] + 2'($urandom_range(1, 3)));
      end
      if (pick < duplicate_permille + new_permille || flow_pool.size() == 0) begin
        key = random_key(tcp_permille);
        flow_pool.push_back(key);
        if (flow_pool.size() > 3000)
          void'(flow_pool.pop_front());
      end
      else
        key = flow_pool[$urandom_range(flow_pool.size() - 1)];
      desc = make_desc(key, pick_rule(), 4'($urandom), $urandom, 2'($urandom));
      recent.push_back(desc);
      if (recent.size() > 64)
        void'(recent.pop_front());
      return desc;
    endfunction
    // flows_open flows at a time, each of 2 to 10 descriptors; close_permille of all flows end with RST or with
    // FIN after FIN, and a third of those have 1 to 3 late descriptors after the close; 150 per mille are not TCP,
    // and a quarter of the other TCP flows end with a single FIN
    bit [175:0] mix [$];
    int mix_flows;
    int mix_closing;

    function void closing_mix(int count, int flows_open, int close_permille);
      bit [103:0] keys [$];
      int left [$];
      int tail [$];
      int ending [$];
      bit started [$];
      bit [3:0] flags;
      int pick;
      int slot;
      int to_close;
      mix.delete();
      mix_flows = 0;
      mix_closing = 0;
      for (int i = 0; i < flows_open; i++) begin
        keys.push_back(0);
        left.push_back(0);
        tail.push_back(0);
        ending.push_back(0);
        started.push_back(0);
      end
      for (int i = 0; i < count; i++) begin
        slot = $urandom_range(flows_open - 1);

        // a new flow in an empty slot
        if (left[slot] == 0) begin
          pick = $urandom_range(999);
          mix_flows++;
          started[slot] = 0;
          left[slot] = $urandom_range(2, 10);
          tail[slot] = 0;
          if (pick < close_permille) begin
            keys[slot] = random_key(1000);
            ending[slot] = $urandom_range(1) ? 2 : 3;
            if (left[slot] < 3)
              left[slot] = 3;
            if ($urandom_range(2) == 0)
              tail[slot] = $urandom_range(1, 3);
            left[slot] += tail[slot];
            mix_closing++;
          end
          else if (pick < close_permille + 150) begin
            keys[slot] = random_key(0);
            ending[slot] = 0;
          end
          else begin
            keys[slot] = random_key(1000);
            ending[slot] = $urandom_range(3) == 0 ? 1 : 0;
          end
        end

        // flags of the next descriptor of the flow
        to_close = left[slot] - tail[slot];
        if (keys[slot][103:96] != 8'd6)
          flags = 4'($urandom);
        else if (!started[slot])
          flags = $urandom_range(9) < 7 ? 4'h1 : 4'h2;
        else if (to_close <= 0)
          flags = $urandom_range(1) ? 4'h1 : 4'h2;
        else if (ending[slot] == 2 && to_close == 1)
          flags = $urandom_range(1) ? 4'h8 : 4'hA;
        else if ((ending[slot] == 3 && to_close <= 2) || (ending[slot] == 1 && to_close == 1))
          flags = 4'h6;
        else
          flags = 4'h2;
        started[slot] = 1;
        left[slot]--;
        mix.push_back(make_desc(keys[slot], pick_rule(), flags, $urandom, 2'($urandom)));
      end
    endfunction
  endclass

endpackage
