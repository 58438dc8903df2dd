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
  // Each reader keeps the last four words it read, in the cache entry given by address bits 1:0.
  localparam int DELAY = 9;              // descriptor to the assembly stage

  // WORD NEEDS
  logic [8:0]       word_lo;
  logic [1:0]       base_lane;
  logic [3:0][8:0]  need_lo;
  logic [3:0][8:0]  need_hi;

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
  logic [1:0]       act;                 // pass has seen a symbol since reset
  logic [1:0]       stream_store;        // cur store of the pass's symbol
  logic [1:0]       stream_prev;         // reach-back of the pass's symbol
  logic [3:0][8:0]  fetch;               // next word to read
  logic [3:0][8:0]  need;                // last word needed so far
  logic [1:0]       hit;
  logic [1:0]       restart;

  // A pass restarts on a new symbol, which always sits in the other store.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign hit[s]     = d_valid && d_pass == 1'(s);
    assign restart[s] = hit[s] && (!act[s] || d_cur_store != stream_store[s]);
  end

  // READ REQUESTS
  logic [8:0]       done_word;
  logic [3:0][8:0]  fetch_now;
  logic [3:0][8:0]  need_now;
  logic [3:0]       on_now;
  logic [3:0]       store_now;
  logic [3:0]       pending;
  logic [3:0]       written;
  logic [3:0]       want;

  assign done_word = wr_done_g[10:2];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fetch_now[r] = restart[r / 2] ? need_lo[r] : fetch[r];
      need_now[r]  = hit[r / 2] ? need_hi[r] : need[r];
      store_now[r] = (restart[r / 2] ? d_cur_store : stream_store[r / 2]) ^ (r % 2 == 1);
      if (r % 2 == 0) begin
        on_now[r] = act[r / 2] || hit[r / 2];
      end else begin
        on_now[r] = restart[r / 2] ? d_prev_en : act[r / 2] && stream_prev[r / 2];
      end
    end
  end

  // A cur word of the symbol being received is read only once the store holds it.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      pending[r] = on_now[r] && fetch_now[r] <= need_now[r];
      written[r] = r % 2 == 1 || store_now[r] != wr_store || fetch_now[r] < done_word;
      want[r]    = pending[r] && written[r];
    end
  end

  // one read per store, pass 1 first
  logic [3:0]       grant;
  logic [1:0]       taken;
  logic [1:0][8:0]  grant_addr;
  logic [1:0][1:0]  grant_reader;

  always_comb begin
    grant        = 4'b0000;
    taken        = 2'b00;
    grant_addr   = '0;
    grant_reader = '0;
    for (int r = 0; r < 4; r++) begin
      if (want[r] && !taken[store_now[r]]) begin
        grant[r]                   = 1'b1;
        taken[store_now[r]]        = 1'b1;
        grant_addr[store_now[r]]   = fetch_now[r];
        grant_reader[store_now[r]] = 2'(r);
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
        fetch[r] <= fetch_now[r] + {8'd0, grant[r]};
      end
      if (hit[r / 2]) begin
        need[r] <= need_hi[r];
      end
    end
  end

  // request registers drive the store ports
  logic [1:0]       req;
  logic [1:0][8:0]  req_addr;
  logic [1:0][1:0]  req_reader;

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
        req_addr[k]   <= grant_addr[k];
        req_reader[k] <= grant_reader[k];
      end
    end
  end

  assign rd_req   = req;
  assign rd_addr0 = req_addr[0];
  assign rd_addr1 = req_addr[1];

  // WORD CACHE
  // The read word reaches the store port two edges after the request, so the cache entry
  // follows it through two stages.
  logic [1:0]       ret_a;
  logic [1:0]       ret_b;
  logic [1:0][3:0]  dest_a;              // {reader, entry}
  logic [1:0][3:0]  dest_b;
  logic [1:0][95:0] ret_word;            // {Q, I} of lanes 0 to 3
  logic [3:0][3:0][95:0] cache;          // [reader][entry]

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
        dest_a[k] <= {req_reader[k], req_addr[k][1:0]};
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

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int e = 0; e < 4; e++) begin
        if (ret_b[1] && dest_b[1] == 4'(4 * r + e)) begin
          cache[r][e] <= ret_word[1];
        end else if (ret_b[0] && dest_b[0] == 4'(4 * r + e)) begin
          cache[r][e] <= ret_word[0];
        end
      end
    end
  end

  // ITEM DELAY
  logic [2:0]               prev_in;     // prev[base+1 .. base+3] inside the stored allocation
  logic [DELAY:1]           item_v;
  logic [DELAY:1][10:0]     item;        // {pass, base[3:0], zero, prev_in}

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
      item[1] <= {d_pass, d_base_g[3:0], d_zero, prev_in};
    end
    for (int i = 2; i <= DELAY; i++) begin
      if (item_v[i - 1]) begin
        item[i] <= item[i - 1];
      end
    end
  end

  // WINDOW ASSEMBLY
  logic             a_pass;
  logic [3:0]       a_base;
  logic [2:0]       a_zero;
  logic [2:0]       a_prev_in;
  logic [3:0][95:0] cur_words;
  logic [3:0][95:0] prev_words;
  logic [5:0][23:0] cur_pilot;           // cur[base+0 .. base+5]
  logic [3:1][23:0] prev_pilot;          // prev[base+1 .. base+3]
  logic [7:0][23:0] window;
  logic [23:0]      target;

  assign {a_pass, a_base, a_zero, a_prev_in} = item[DELAY];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      cur_words[e]  = a_pass ? cache[2][e] : cache[0][e];
      prev_words[e] = a_pass ? cache[3][e] : cache[1][e];
    end
  end

  always_comb begin
    logic [3:0] g;
    for (int t = 0; t < 6; t++) begin
      g            = a_base + 4'(t);
      cur_pilot[t] = cur_words[g[3:2]][24 * g[1:0] +: 24];
    end
    for (int t = 1; t <= 3; t++) begin
      g             = a_base + 4'(t);
      prev_pilot[t] = prev_words[g[3:2]][24 * g[1:0] +: 24];
    end
  end

  // pass 1 zeroes its own target, pass 2 takes a sixth cur pilot in slot 5
  always_comb begin
    for (int t = 0; t < 5; t++) begin
      window[t] = !a_pass && a_zero == 3'(t) ? 24'd0 : cur_pilot[t];
    end
    if (a_pass) begin
      window[5] = cur_pilot[5];
    end else begin
      window[5] = a_prev_in[0] ? prev_pilot[1] : 24'd0;
    end
    window[6] = a_prev_in[1] ? prev_pilot[2] : 24'd0;
    window[7] = a_prev_in[2] ? prev_pilot[3] : 24'd0;
    target    = a_pass ? 24'd0 : cur_pilot[a_zero];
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
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 4; r++) begin
        assert (!((fresh[r] || late[r]) && !written[r]))
          else $error("win_fetch: reader %0d needs cur word %0d before it is written", r, fetch_now[r]);
        assert (!((fresh[r] || late[r]) && written[r] && !grant[r]))
          else $error("win_fetch: reader %0d lost the store port for word %0d past its deadline",
                      r, fetch_now[r]);
        if (hit[r / 2] && !restart[r / 2] && on_now[r]) begin
          assert (need_hi[r] >= need[r] && need_hi[r] <= need[r] + 9'd1 && need_lo[r] + 9'd4 >= fetch[r])
            else $error("win_fetch: pass %0d jumps outside its word cache", r / 2 + 1);
        end
      end
      if (d_valid && !d_pass) begin
        assert (d_tgt_g == d_base_g + 11'(d_zero))
          else $error("win_fetch: pass-1 target %0d is not slot %0d of the window", d_tgt_g, d_zero);
      end
    end
  end

  // cache contents against the words each assembled item needs
  logic [1:0][8:0]          tag_a;
  logic [1:0][8:0]          tag_b;
  logic [3:0][3:0][9:0]     cache_tag;   // {store, word}
  logic [3:0][3:0]          cache_ok;
  logic [DELAY:1][12:0]     chk;         // {cur store, prev enable, base}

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
      chk[1] <= {d_cur_store, d_prev_en, d_base_g};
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
          cache_ok[r] <= 4'b0000;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (ret_b[k]) begin
          cache_ok[dest_b[k][3:2]][dest_b[k][1:0]]  <= 1'b1;
          cache_tag[dest_b[k][3:2]][dest_b[k][1:0]] <= {1'(k), tag_b[k]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] base;
    logic [8:0]  lo;
    logic [8:0]  hi;
    logic [8:0]  w;
    if (rst_n && item_v[DELAY]) begin
      base = chk[DELAY][10:0];
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          lo = base[10:2];
          hi = 9'((base + (a_pass ? 11'd5 : 11'd4)) >> 2);
        end else begin
          lo = 9'((base + (a_pass ? 11'd2 : 11'd1)) >> 2);
          hi = 9'((base + 11'd3) >> 2);
        end
        if (kind == 0 || chk[DELAY][11]) begin
          for (int i = 0; i < 3; i++) begin
            w = lo + 9'(i);
            if (w <= hi) begin
              assert (cache_ok[2 * a_pass + kind][w[1:0]]
                      && cache_tag[2 * a_pass + kind][w[1:0]] == {chk[DELAY][12] ^ 1'(kind), w})
                else $error("win_fetch: pass %0d window at %0d misses word %0d", a_pass + 1, base, w);
            end
          end
        end
      end
    end
  end
`endif

endmodule
