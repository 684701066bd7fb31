// =============================================================================
// dce_history.sv
// History macros, write-behind queue and macro arbitration
// =============================================================================

module dce_history
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // Reads of the selected pass: slots X low, X high, Y low, Y high
  input  logic        sel_valid,
  input  logic [3:0]  sel_read,
  input  logic [1:0]  sel_macro [4],
  input  logic [7:0]  sel_addr  [4],
  input  logic        sel_copy,
  input  logic [1:0]  sel_copy_slot,
  output logic        sel_done,

  // Early reads of the next pass
  input  logic        next_valid,
  input  logic [3:0]  next_read,
  input  logic [1:0]  next_macro [4],
  input  logic [7:0]  next_addr  [4],

  // Word completed by the last output word
  input  logic        write_valid,
  input  logic [1:0]  write_macro,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  // Words read for the pass now in the data stage
  output logic [63:0] hist_word [4],

  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Write deadline
  // ---------------------------------------------------------------------------

  // A word completed in data-stage cycle t can be needed by a read issued in
  // t + RECENT_BYTES/8 - 2. Its write issues by then at the latest and takes
  // the macro from that read. Entries age by position, so the oldest is always
  // at its deadline.
  localparam int MAX_AGE = RECENT_BYTES / 8 - 2;
  localparam int DEPTH   = MAX_AGE - 1;
  localparam int CANDS   = DEPTH + 1;

  logic        queue_valid [DEPTH];
  logic [1:0]  queue_macro [DEPTH];
  logic [7:0]  queue_addr  [DEPTH];
  logic [63:0] queue_data  [DEPTH];

  // ---------------------------------------------------------------------------
  // Read grants
  // ---------------------------------------------------------------------------

  logic [3:0] issued;
  logic       started;
  logic [3:0] waiting;
  logic [3:0] granted;
  logic [3:0] head_macro;
  logic [7:0] head_addr [4];
  logic [3:0] next_issued;
  logic [3:0] next_waiting;
  logic [3:0] next_granted;
  logic [3:0] early_macro;
  logic [7:0] early_addr [4];
  logic [3:0] read_macro;
  logic [7:0] read_addr [4];
  logic       forced;
  logic [1:0] forced_macro;

  assign forced       = queue_valid[DEPTH-1];
  assign forced_macro = queue_macro[DEPTH-1];
  assign waiting      = sel_valid ? (sel_read & ~issued) : 4'b0000;
  assign next_waiting = next_valid ? (next_read & ~next_issued) : 4'b0000;

  // The pass in the select register first, then early reads of the next one
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      head_macro[m]  = 1'b0;
      head_addr[m]   = 8'd0;
      early_macro[m] = 1'b0;
      early_addr[m]  = 8'd0;
      for (int k = 3; k >= 0; k--) begin
        if (waiting[k] && sel_macro[k] == 2'(m)) begin
          head_macro[m] = 1'b1;
          head_addr[m]  = sel_addr[k];
        end
        if (next_waiting[k] && next_macro[k] == 2'(m)) begin
          early_macro[m] = 1'b1;
          early_addr[m]  = next_addr[k];
        end
      end
      if (forced && forced_macro == 2'(m)) begin
        head_macro[m]  = 1'b0;
        early_macro[m] = 1'b0;
      end
      if (head_macro[m]) begin
        early_macro[m] = 1'b0;
      end
      read_macro[m] = head_macro[m] | early_macro[m];
      read_addr[m]  = head_macro[m] ? head_addr[m] : early_addr[m];
    end

    for (int k = 0; k < 4; k++) begin
      granted[k]      = waiting[k] & head_macro[sel_macro[k]] & (sel_addr[k] == head_addr[sel_macro[k]]);
      next_granted[k] = next_waiting[k] & early_macro[next_macro[k]]
                      & (next_addr[k] == early_addr[next_macro[k]]);
    end
  end

  assign sel_done = ((waiting & ~granted) == 4'b0000);

  // ---------------------------------------------------------------------------
  // Write grants
  // ---------------------------------------------------------------------------

  // Candidates oldest first, the completed word last
  logic        cand_valid [CANDS];
  logic [1:0]  cand_macro [CANDS];
  logic [7:0]  cand_addr  [CANDS];
  logic [63:0] cand_data  [CANDS];
  logic        cand_issue [CANDS];

  logic [3:0]  write_macro_used;
  logic [7:0]  macro_waddr [4];
  logic [63:0] macro_wdata [4];

  always_comb begin
    for (int c = 0; c < DEPTH; c++) begin
      cand_valid[c] = queue_valid[DEPTH-1-c];
      cand_macro[c] = queue_macro[DEPTH-1-c];
      cand_addr[c]  = queue_addr[DEPTH-1-c];
      cand_data[c]  = queue_data[DEPTH-1-c];
    end
    cand_valid[CANDS-1] = write_valid;
    cand_macro[CANDS-1] = write_macro;
    cand_addr[CANDS-1]  = write_addr;
    cand_data[CANDS-1]  = write_data;
  end

  always_comb begin
    int writes;
    writes           = 0;
    write_macro_used = 4'b0000;
    for (int m = 0; m < 4; m++) begin
      macro_waddr[m] = 8'd0;
      macro_wdata[m] = 64'd0;
    end
    for (int c = 0; c < CANDS; c++) begin
      cand_issue[c] = 1'b0;
      if (cand_valid[c] && writes < 2 && !read_macro[cand_macro[c]] && !write_macro_used[cand_macro[c]]) begin
        cand_issue[c]                    = 1'b1;
        writes                           = writes + 1;
        write_macro_used[cand_macro[c]]  = 1'b1;
        macro_waddr[cand_macro[c]]       = cand_addr[c];
        macro_wdata[cand_macro[c]]       = cand_data[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [63:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    dce_sram_256x64 u_sram (
      .clk    (clk),
      .enable (advance & (read_macro[m] | write_macro_used[m])),
      .write  (write_macro_used[m]),
      .addr   (write_macro_used[m] ? macro_waddr[m] : read_addr[m]),
      .wdata  (macro_wdata[m]),
      .rdata  (macro_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Queue by age
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < DEPTH; a++) begin
        queue_valid[a] <= 1'b0;
      end
    end else if (advance) begin
      for (int a = DEPTH - 1; a > 0; a--) begin
        queue_valid[a] <= cand_valid[DEPTH-a] & !cand_issue[DEPTH-a];
      end
      queue_valid[0] <= write_valid & !cand_issue[CANDS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = DEPTH - 1; a > 0; a--) begin
        queue_macro[a] <= queue_macro[a-1];
        queue_addr[a]  <= queue_addr[a-1];
        queue_data[a]  <= queue_data[a-1];
      end
      queue_macro[0] <= write_macro;
      queue_addr[0]  <= write_addr;
      queue_data[0]  <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read words
  // ---------------------------------------------------------------------------

  logic [3:0]  load;
  logic [1:0]  load_macro [4];
  logic [3:0]  early_load;
  logic [1:0]  early_load_macro [4];
  logic [63:0] early_word [4];
  logic [3:0]  early_move;
  logic        copy;
  logic [1:0]  copy_slot;
  logic        move;

  // The next pass moves up with the reads it has already issued
  assign move = !sel_valid | sel_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued      <= 4'b0000;
      next_issued <= 4'b0000;
      started     <= 1'b0;
      load        <= 4'b0000;
      early_load  <= 4'b0000;
      early_move  <= 4'b0000;
      copy        <= 1'b0;
    end else if (advance) begin
      if (move) begin
        issued      <= next_issued | next_granted;
        next_issued <= 4'b0000;
        started     <= 1'b0;
      end else begin
        issued      <= issued | granted;
        next_issued <= next_issued | next_granted;
        started     <= sel_valid;
      end
      load       <= granted;
      early_load <= next_granted;
      early_move <= (sel_valid & !started) ? issued : 4'b0000;
      copy       <= sel_valid & !started & sel_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        load_macro[k]       <= sel_macro[k];
        early_load_macro[k] <= next_macro[k];
      end
      copy_slot <= sel_copy_slot;
    end
  end

  // Early words are held until their pass has spent a cycle in the select register
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        if (early_load[k]) begin
          early_word[k] <= macro_rdata[early_load_macro[k]];
        end
      end
    end
  end

  // The kept word is copied before any new word of the pass lands
  always_ff @(posedge clk) begin
    if (advance) begin
      if (copy) begin
        hist_word[0] <= hist_word[copy_slot];
      end
      for (int k = 0; k < 4; k++) begin
        if (early_move[k]) begin
          hist_word[k] <= early_word[k];
        end
        if (load[k]) begin
          hist_word[k] <= macro_rdata[load_macro[k]];
        end
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int a = 0; a < DEPTH; a++) begin
      busy = busy | queue_valid[a];
    end
  end

endmodule
