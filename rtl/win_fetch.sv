// Window fetch that caches store words per pass and builds the window word of every item.
module win_fetch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         d_valid,
  input  logic         d_pass,
  input  logic [10:0]  d_base_g,
  input  logic [2:0]   d_zero,
  input  logic [10:0]  d_tgt_g,
  input  logic         d_cur_store,
  input  logic         d_prev_en,
  input  logic [10:0]  d_prev_lo,
  input  logic [10:0]  d_prev_hi,

  input  logic         wr_store,
  input  logic [10:0]  wr_done_g,

  output logic [1:0]   rd_req,
  output logic [8:0]   rd_addr0,
  output logic [8:0]   rd_addr1,
  input  logic [127:0] rd_data0,
  input  logic [127:0] rd_data1,

  output logic         w_valid,
  output logic [191:0] w_data,
  output logic [23:0]  w_tgt
);

  // Reader r is {pass, previous store}: 0 pass-1 cur, 1 pass-1 prev, 2 pass-2 cur, 3 pass-2 prev.
  // A cur reader keeps its last three words, in cache entry (word mod 3), and a prev reader its
  // last two, in entry (word mod 2). A word is read in the cycle its first item's descriptor
  // arrives, and the items still to be assembled then span at most three cur words and two prev
  // words, so the entry it replaces is no longer needed.
  localparam int DELAY = 9;              // descriptor to the assembly stage

  // WORD NEEDS
  logic [8:0]       word_lo;
  logic [1:0]       base_lane;
  logic [3:0][8:0]  need_lo;
  logic [8:0]       need_hi [4];         // unpacked for Icarus

  assign word_lo   = d_base_g[10:2];
  assign base_lane = d_base_g[1:0];

  // pass 1 uses cur[base .. base+4] and prev[base+1 .. base+3]
  assign need_lo[0] = word_lo;
  assign need_hi[0] = word_lo + 9'd1;
  assign need_lo[1] = word_lo + {8'd0, base_lane == 2'd3};
  assign need_hi[1] = word_lo + {8'd0, base_lane != 2'd0};

  // pass 2 uses cur[base .. base+5] and prev[base+2 .. base+3]
  assign need_lo[2] = word_lo;
  assign need_hi[2] = word_lo + (base_lane == 2'd3 ? 9'd2 : 9'd1);
  assign need_lo[3] = word_lo + {8'd0, base_lane[1]};
  assign need_hi[3] = word_lo + {8'd0, base_lane != 2'd0};

  // STREAMS
  // Each pass steps through a symbol by at most one word per descriptor, so a reader keeps a
  // count of the words it still has to read rather than comparing addresses.
  logic [1:0]       act;                 // pass has seen a symbol since reset
  logic [1:0]       stream_store;        // cur store of the pass's symbol
  logic [1:0]       stream_prev;         // reach-back of the pass's symbol
  logic [3:0][8:0]  fetch;               // next word to read
  logic [3:0][1:0]  left;                // words needed but not yet read
  logic [3:0]       need_odd;            // bit 0 of the last word needed
  logic [3:0][1:0]  entry;               // cache entry of the next cur word
  logic [1:0]       hit;
  logic [1:0]       restart;

  // A pass restarts on a new symbol, which always sits in the other store.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign hit[s]     = d_valid && d_pass == 1'(s);
    assign restart[s] = hit[s] && (!act[s] || d_cur_store != stream_store[s]);
  end

  // READ REQUESTS
  logic [8:0]       done_word;
  logic [1:0]       word_m3;             // first word mod 3
  logic [8:0]       fetch_now [4];       // unpacked for Icarus
  logic [3:0][8:0]  fetch_step;          // next word after a grant, formed beside the arbiter
  logic [3:0][1:0]  left_now;
  logic [3:0][1:0]  entry_now;
  logic [3:0][1:0]  entry_step;
  logic [3:0]       on_now;
  logic [3:0]       store_now;
  logic [3:0]       pending;
  logic [3:0]       written;
  logic [3:0]       want;

  function automatic logic [1:0] mod3(input logic [8:0] value);
    logic [3:0] sum;
    logic [2:0] fold;
    sum  = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]}
           + {2'b00, value[7:6]} + {3'b000, value[8]};
    fold = {1'b0, sum[1:0]} + {1'b0, sum[3:2]};
    case (fold)
      3'd0, 3'd3, 3'd6: mod3 = 2'd0;
      3'd1, 3'd4:       mod3 = 2'd1;
      default:          mod3 = 2'd2;
    endcase
  endfunction

  assign done_word = wr_done_g[10:2];
  assign word_m3   = mod3(word_lo);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fetch_now[r]  = restart[r / 2] ? need_lo[r] : fetch[r];
      fetch_step[r] = fetch_now[r] + 9'd1;
      store_now[r]  = (restart[r / 2] ? d_cur_store : stream_store[r / 2]) ^ (r % 2 == 1);
      if (restart[r / 2]) begin
        left_now[r] = 2'(need_hi[r] - need_lo[r]) + 2'd1;
      end else begin
        left_now[r] = left[r] + {1'b0, hit[r / 2] && need_hi[r][0] != need_odd[r]};
      end
      if (r % 2 == 0) begin
        on_now[r]     = act[r / 2] || hit[r / 2];
        entry_now[r]  = restart[r / 2] ? word_m3 : entry[r];
        entry_step[r] = entry_now[r] == 2'd2 ? 2'd0 : entry_now[r] + 2'd1;
      end else begin
        on_now[r]     = restart[r / 2] ? d_prev_en : act[r / 2] && stream_prev[r / 2];
        entry_now[r]  = {1'b0, fetch_now[r][0]};
        entry_step[r] = '0;
      end
    end
  end

  // A cur word of the symbol being received is read only once the store holds it.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      pending[r] = on_now[r] && left_now[r] != 2'd0;
      if (restart[r / 2]) begin
        written[r] = r % 2 == 1 || store_now[r] != wr_store || need_lo[r] < done_word;
      end else begin
        written[r] = r % 2 == 1 || store_now[r] != wr_store || fetch[r] < done_word;
      end
      want[r] = pending[r] && written[r];
    end
  end

  // one read per store, pass 1 first
  logic [3:0]       grant;
  logic [1:0]       taken;
  logic [1:0][8:0]  grant_addr;
  logic [1:0][3:0]  grant_dest;          // {reader, entry}

  always_comb begin
    grant      = 4'b0000;
    taken      = 2'b00;
    grant_addr = '0;
    grant_dest = '0;
    for (int r = 0; r < 4; r++) begin
      if (want[r] && !taken[store_now[r]]) begin
        grant[r]                 = 1'b1;
        taken[store_now[r]]      = 1'b1;
        grant_addr[store_now[r]] = fetch_now[r];
        grant_dest[store_now[r]] = {2'(r), entry_now[r]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act <= 2'b00;
    end else begin
      act <= act | hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (restart[s]) begin
        stream_store[s] <= d_cur_store;
        stream_prev[s]  <= d_prev_en;
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (restart[r / 2] || grant[r]) begin
        fetch[r] <= grant[r] ? fetch_step[r] : fetch_now[r];
        entry[r] <= grant[r] ? entry_step[r] : entry_now[r];
      end
      if (hit[r / 2] || grant[r]) begin
        left[r] <= left_now[r] - {1'b0, grant[r]};
      end
      if (hit[r / 2]) begin
        need_odd[r] <= need_hi[r][0];
      end
    end
  end

  // request registers drive the store ports
  logic [1:0]       req;
  logic [1:0][8:0]  req_addr;
  logic [1:0][3:0]  req_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 2'b00;
    end else begin
      req <= taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (taken[k]) begin
        req_addr[k] <= grant_addr[k];
        req_dest[k] <= grant_dest[k];
      end
    end
  end

  assign rd_req   = req;
  assign rd_addr0 = req_addr[0];
  assign rd_addr1 = req_addr[1];

  // WORD CACHE
  // The read word reaches the store port two edges after the request, so its cache entry
  // follows it through two stages.
  logic [1:0]            ret_a;
  logic [1:0]            ret_b;
  logic [1:0][3:0]       dest_a;
  logic [1:0][3:0]       dest_b;
  logic [1:0][95:0]      ret_word;       // {Q, I} of lanes 0 to 3
  logic [1:0][2:0][95:0] cur_cache;      // [pass][entry]
  logic [1:0][1:0][95:0] prev_cache;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_a <= 2'b00;
      ret_b <= 2'b00;
    end else begin
      ret_a <= req;
      ret_b <= ret_a;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (req[k]) begin
        dest_a[k] <= req_dest[k];
      end
      if (ret_a[k]) begin
        dest_b[k] <= dest_a[k];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_lane
    assign ret_word[0][24*m +: 24] = {rd_data0[32*m+16 +: 12], rd_data0[32*m +: 12]};
    assign ret_word[1][24*m +: 24] = {rd_data1[32*m+16 +: 12], rd_data1[32*m +: 12]};
  end

  for (genvar p = 0; p < 2; p++) begin : g_cache
    always_ff @(posedge clk) begin
      for (int e = 0; e < 3; e++) begin
        if (ret_b[1] && dest_b[1] == {2'(2 * p), 2'(e)}) begin
          cur_cache[p][e] <= ret_word[1];
        end else if (ret_b[0] && dest_b[0] == {2'(2 * p), 2'(e)}) begin
          cur_cache[p][e] <= ret_word[0];
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (ret_b[1] && dest_b[1] == {2'(2 * p + 1), 2'(e)}) begin
          prev_cache[p][e] <= ret_word[1];
        end else if (ret_b[0] && dest_b[0] == {2'(2 * p + 1), 2'(e)}) begin
          prev_cache[p][e] <= ret_word[0];
        end
      end
    end
  end

  // ITEM DELAY
  logic [2:0]               prev_in;     // prev[base+1 .. base+3] inside the stored allocation
  logic [DELAY:1]           item_v;
  logic [DELAY-1:1][11:0]   item;        // {pass, base[2:0], base word mod 3, zero, prev_in}

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      prev_in[k - 1] = d_prev_en && {1'b0, d_base_g} + 12'(k) >= {1'b0, d_prev_lo}
                       && {1'b0, d_base_g} + 12'(k) <= {1'b0, d_prev_hi};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_v <= '0;
    end else begin
      item_v <= {item_v[DELAY-1:1], d_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      item[1] <= {d_pass, d_base_g[2:0], word_m3, d_zero, prev_in};
    end
    for (int i = 2; i < DELAY; i++) begin
      if (item_v[i - 1]) begin
        item[i] <= item[i - 1];
      end
    end
  end

  // SLOT SELECTS
  // The last stage holds one-hot selects into the caches, with zeroed slots selecting nothing,
  // so that no single register steers the whole window.
  logic             p_pass;
  logic [2:0]       p_base;
  logic [1:0]       p_m3;
  logic [2:0]       p_zero;
  logic [2:0]       p_prev_in;
  logic [5:0][3:0]  cur_pos;             // cur[base+t] at {entry, lane}
  logic [3:1][2:0]  prev_pos;            // prev[base+t] at {entry, lane}
  logic [3:0]       target_pos;
  logic [4:0][23:0] cur_sel;             // slots 0-4 {pass 2, pass 1}
  logic [19:0]      mid_sel;             // slot 5 {cur 2, prev 1}
  logic [7:6][15:0] prev_sel;            // slots 6-7 {pass 2, pass 1}
  logic [11:0]      target_sel;

  assign {p_pass, p_base, p_m3, p_zero, p_prev_in} = item[DELAY - 1];

  function automatic logic [3:0] cur_place(input logic [1:0] lane, input logic [1:0] m3,
                                           input logic [2:0] offset);
    logic [3:0] sum;
    logic [2:0] word;
    sum  = {2'b00, lane} + {1'b0, offset};
    word = {1'b0, m3} + {1'b0, sum[3:2]};
    cur_place = {word >= 3'd3 ? 2'(word - 3'd3) : word[1:0], sum[1:0]};
  endfunction

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      cur_pos[t] = cur_place(p_base[1:0], p_m3, 3'(t));
    end
    for (int t = 1; t <= 3; t++) begin
      prev_pos[t] = p_base + 3'(t);
    end
    target_pos = cur_place(p_base[1:0], p_m3, p_zero);
  end

  always_ff @(posedge clk) begin
    if (item_v[DELAY - 1]) begin
      cur_sel    <= '0;
      mid_sel    <= '0;
      prev_sel   <= '0;
      target_sel <= '0;
      for (int t = 0; t < 5; t++) begin
        cur_sel[t] <= 24'(p_pass || p_zero != 3'(t)) << (12 * p_pass + cur_pos[t]);
      end
      if (p_pass) begin
        mid_sel[8 + cur_pos[5]] <= 1'b1;
      end else begin
        mid_sel[5'(prev_pos[1])] <= p_prev_in[0];
        target_sel[target_pos] <= 1'b1;
      end
      prev_sel[6][8 * p_pass + prev_pos[2]] <= p_prev_in[1];
      prev_sel[7][8 * p_pass + prev_pos[3]] <= p_prev_in[2];
    end
  end

  // WINDOW ASSEMBLY
  logic [11:0][23:0]      cur_pilot [2]; // [pass][place]
  logic [7:0][23:0]       prev_pilot [2];
  logic [7:0][23:0]       window;
  logic [23:0]            target;

  // An entry holds four places in lane order, so a pass's places share the cache's bit layout.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cur_pilot[p]  = cur_cache[p];
      prev_pilot[p] = prev_cache[p];
    end
  end

  always_comb begin
    logic [23:0] cur_row;
    logic [15:0] prev_row;
    window = '0;
    target = '0;
    for (int t = 0; t < 5; t++) begin
      cur_row = cur_sel[t];
      for (int i = 0; i < 24; i++) begin
        window[t] = window[t] | (cur_pilot[i / 12][i % 12] & {24{cur_row[i]}});
      end
    end
    for (int i = 0; i < 8; i++) begin
      window[5] = window[5] | (prev_pilot[0][i] & {24{mid_sel[i]}});
    end
    for (int i = 0; i < 12; i++) begin
      window[5] = window[5] | (cur_pilot[1][i] & {24{mid_sel[8 + i]}});
    end
    for (int t = 6; t < 8; t++) begin
      prev_row = prev_sel[t];
      for (int i = 0; i < 16; i++) begin
        window[t] = window[t] | (prev_pilot[i / 8][i % 8] & {24{prev_row[i]}});
      end
    end
    for (int i = 0; i < 12; i++) begin
      target = target | (cur_pilot[0][i] & {24{target_sel[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= item_v[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    if (item_v[DELAY]) begin
      w_data <= window;
      w_tgt  <= target;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // A word first needed by a pass after its first descriptor of a symbol must be read at once,
  // which puts the macro read 6 cycles ahead of the slot. The first words of a pass may wait for
  // the write or for the store port, at most until the read that just meets the assembly.
  localparam int FIRST_WAIT = 5;

  logic [31:0]           now;
  logic [3:0]            burst;
  logic [3:0][8:0]       burst_end;
  logic [3:0][31:0]      burst_t0;
  logic [3:0]            in_burst;
  logic [3:0]            fresh;
  logic [3:0]            late;
  logic [3:0][8:0]       need;           // last word needed

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      in_burst[r] = restart[r / 2] || (burst[r] && fetch_now[r] <= burst_end[r]);
      fresh[r]    = pending[r] && !in_burst[r];
      late[r]     = pending[r] && in_burst[r] && !restart[r / 2]
                    && now - burst_t0[r] >= 32'(FIRST_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now   <= '0;
      burst <= '0;
    end else begin
      now <= now + 32'd1;
      for (int r = 0; r < 4; r++) begin
        if (restart[r / 2]) begin
          burst[r] <= 1'b1;
        end else if (burst[r] && fetch_now[r] + {8'd0, grant[r]} > burst_end[r]) begin
          burst[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (restart[r / 2]) begin
        burst_end[r] <= need_hi[r];
        burst_t0[r]  <= now;
      end
      if (hit[r / 2]) begin
        need[r] <= need_hi[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 4; r++) begin
        assert (!((fresh[r] || late[r]) && !written[r]))
          else $error("win_fetch: reader %0d needs cur word %0d before it is written",
                      r, fetch_now[r]);
        assert (!((fresh[r] || late[r]) && written[r] && !grant[r]))
          else $error("win_fetch: reader %0d lost the store port for word %0d past its deadline",
                      r, fetch_now[r]);
        if (hit[r / 2] && !restart[r / 2] && on_now[r]) begin
          assert (need_hi[r] >= need[r] && need_hi[r] <= need[r] + 9'd1
                  && need_lo[r] + (r % 2 == 0 ? 9'd3 : 9'd2) >= fetch[r]
                  && !(left[r] == 2'd3 && need_hi[r] != need[r]))
            else $error("win_fetch: pass %0d jumps outside its word cache", r / 2 + 1);
        end
      end
      if (d_valid && !d_pass) begin
        assert (d_tgt_g == d_base_g + 11'(d_zero))
          else $error("win_fetch: pass-1 target %0d is not slot %0d of the window",
                      d_tgt_g, d_zero);
      end
    end
  end

  // cache contents against the words each assembled item needs
  logic [1:0][8:0]          tag_a;
  logic [1:0][8:0]          tag_b;
  logic [15:0][9:0]         cache_tag;   // {store, word} at {reader, entry}
  logic [15:0]              cache_ok;
  logic [DELAY:1][13:0]     chk;         // {pass, cur store, prev enable, base}

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (req[k]) begin
        tag_a[k] <= req_addr[k];
      end
      if (ret_a[k]) begin
        tag_b[k] <= tag_a[k];
      end
    end
    if (d_valid) begin
      chk[1] <= {d_pass, d_cur_store, d_prev_en, d_base_g};
    end
    for (int i = 2; i <= DELAY; i++) begin
      if (item_v[i - 1]) begin
        chk[i] <= chk[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_ok <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (restart[r / 2]) begin
          cache_ok[4 * r +: 4] <= 4'b0000;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (ret_b[k]) begin
          cache_ok[dest_b[k]]  <= 1'b1;
          cache_tag[dest_b[k]] <= {1'(k), tag_b[k]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] base;
    logic [8:0]  lo;
    logic [8:0]  hi;
    logic [8:0]  w;
    logic [1:0]  place;
    logic        pass;
    if (rst_n && item_v[DELAY]) begin
      base = chk[DELAY][10:0];
      pass = chk[DELAY][13];
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          lo = base[10:2];
          hi = 9'((base + (pass ? 11'd5 : 11'd4)) >> 2);
        end else begin
          lo = 9'((base + (pass ? 11'd2 : 11'd1)) >> 2);
          hi = 9'((base + 11'd3) >> 2);
        end
        if (kind == 0 || chk[DELAY][11]) begin
          for (int i = 0; i < 3; i++) begin
            w = lo + 9'(i);
            place = kind == 0 ? 2'(w % 9'd3) : {1'b0, w[0]};
            if (w <= hi) begin
              assert (cache_ok[{pass, 1'(kind), place}]
                      && cache_tag[{pass, 1'(kind), place}] == {chk[DELAY][12] ^ 1'(kind), w})
                else $error("win_fetch: pass %0d window at %0d misses word %0d", pass + 1, base, w);
            end
          end
        end
      end
    end
  end
`endif

endmodule
