// =============================================================================
// dce_copy_engine.sv
// Output words from literals, recent-output registers and history
// =============================================================================

module dce_copy_engine
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Command queue head
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [1:0]              cmd_kind,
  input  logic                    cmd_stream,
  input  logic [DEST_BITS-1:0]    cmd_dest,
  input  logic [16:0]             cmd_decomp_len,
  input  logic                    cmd_hist_reset,
  input  logic [16:0]             cmd_lit_len,
  input  logic [16:0]             cmd_match_len,
  input  logic [12:0]             cmd_offset,
  input  logic [3:0]              cmd_error,

  // Literal queue head
  input  logic [4:0]              lit_count,
  input  logic [16*8-1:0]         lit_data,
  output logic [3:0]              lit_pop,

  // Output words
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [63:0]             out_data,
  output logic [3:0]              out_bytes,
  output logic                    out_first,
  output logic                    out_stream,
  output logic [DEST_BITS-1:0]    out_dest,
  output logic [16:0]             out_decomp_len,

  // Chunk end
  output logic                    end_valid,
  output logic                    end_stream,
  output logic [3:0]              end_error,
  output logic [DEST_BITS-1:0]    end_dest,
  output logic                    end_empty,

  output logic                    idle
);

  // ---------------------------------------------------------------------------
  // Command check
  // ---------------------------------------------------------------------------

  logic [1:0]           rec_valid;
  logic [1:0]           rec_end;
  logic [1:0]           rec_first;
  logic [1:0]           rec_stream;
  logic [16:0]          rec_lit         [2];
  logic [16:0]          rec_skip        [2];
  logic [16:0]          rec_match       [2];
  logic [3:0]           rec_lit_short   [2];
  logic [3:0]           rec_match_short [2];
  logic [12:0]          rec_offset      [2];
  logic [3:0]           rec_error       [2];
  logic [1:0]           rec_empty;
  logic [1:0]           rec_pop;
  logic                 check_busy;

  dce_copy_check u_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_stream      (cmd_stream),
    .cmd_dest        (cmd_dest),
    .cmd_decomp_len  (cmd_decomp_len),
    .cmd_hist_reset  (cmd_hist_reset),
    .cmd_lit_len     (cmd_lit_len),
    .cmd_match_len   (cmd_match_len),
    .cmd_offset      (cmd_offset),
    .cmd_error       (cmd_error),
    .rec_valid       (rec_valid),
    .rec_end         (rec_end),
    .rec_first       (rec_first),
    .rec_stream      (rec_stream),
    .rec_lit         (rec_lit),
    .rec_skip        (rec_skip),
    .rec_match       (rec_match),
    .rec_lit_short   (rec_lit_short),
    .rec_match_short (rec_match_short),
    .rec_offset      (rec_offset),
    .rec_error       (rec_error),
    .rec_empty       (rec_empty),
    .rec_pop         (rec_pop),
    .head_dest       (out_dest),
    .head_decomp_len (out_decomp_len),
    .head_pop        (end_valid),
    .busy            (check_busy)
  );

  // ---------------------------------------------------------------------------
  // Planner
  // ---------------------------------------------------------------------------

  logic                 advance;
  logic                 pass_valid;
  logic                 pass_ready;
  logic                 pass_stream;
  logic [11:0]          pass_pos;
  logic [5:0]           pass_slot;
  logic [3:0]           pass_fill;
  logic [3:0]           pass_x_start;
  logic [3:0]           pass_x_stop;
  logic [3:0]           pass_y_start;
  logic [3:0]           pass_stop;
  logic [63:0]          pass_lit;
  logic [12:0]          pass_x_offset;
  logic [11:0]          pass_x_source;
  logic                 pass_x_continue;
  logic [12:0]          pass_y_offset;
  logic [11:0]          pass_y_source;
  logic                 pass_final;
  logic                 pass_first;
  logic                 pass_end;
  logic [3:0]           pass_end_error;
  logic                 pass_end_empty;
  logic                 plan_busy;

  dce_copy_plan u_plan (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .rec_valid       (rec_valid),
    .rec_end         (rec_end),
    .rec_first       (rec_first),
    .rec_stream      (rec_stream),
    .rec_lit         (rec_lit),
    .rec_skip        (rec_skip),
    .rec_match       (rec_match),
    .rec_lit_short   (rec_lit_short),
    .rec_match_short (rec_match_short),
    .rec_offset      (rec_offset),
    .rec_error       (rec_error),
    .rec_empty       (rec_empty),
    .rec_pop         (rec_pop),
    .lit_count       (lit_count),
    .lit_data        (lit_data),
    .lit_pop         (lit_pop),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_stream     (pass_stream),
    .pass_pos        (pass_pos),
    .pass_slot       (pass_slot),
    .pass_fill       (pass_fill),
    .pass_x_start    (pass_x_start),
    .pass_x_stop     (pass_x_stop),
    .pass_y_start    (pass_y_start),
    .pass_stop       (pass_stop),
    .pass_lit        (pass_lit),
    .pass_x_offset   (pass_x_offset),
    .pass_x_source   (pass_x_source),
    .pass_x_continue (pass_x_continue),
    .pass_y_offset   (pass_y_offset),
    .pass_y_source   (pass_y_source),
    .pass_final      (pass_final),
    .pass_first      (pass_first),
    .pass_end        (pass_end),
    .pass_end_error  (pass_end_error),
    .pass_end_empty  (pass_end_empty),
    .busy            (plan_busy)
  );

  // ---------------------------------------------------------------------------
  // Select stage
  // ---------------------------------------------------------------------------

  logic                 sel_valid;
  logic                 sel_done;
  logic [6:0]           sel_code [8];
  logic                 sel_stream;
  logic [11:0]          sel_pos;
  logic [5:0]           sel_slot;
  logic [3:0]           sel_stop;
  logic [63:0]          sel_lit;
  logic                 sel_final;
  logic                 sel_first;
  logic                 sel_end;
  logic [3:0]           sel_end_error;
  logic                 sel_end_empty;
  logic [3:0]           sel_read;
  logic [1:0]           sel_macro [4];
  logic [7:0]           sel_addr  [4];
  logic                 sel_copy;
  logic [1:0]           sel_copy_slot;
  logic                 next_valid;
  logic [3:0]           next_read;
  logic [1:0]           next_macro [4];
  logic [7:0]           next_addr  [4];

  dce_copy_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_stream     (pass_stream),
    .pass_pos        (pass_pos),
    .pass_slot       (pass_slot),
    .pass_fill       (pass_fill),
    .pass_x_start    (pass_x_start),
    .pass_x_stop     (pass_x_stop),
    .pass_y_start    (pass_y_start),
    .pass_stop       (pass_stop),
    .pass_lit        (pass_lit),
    .pass_x_offset   (pass_x_offset),
    .pass_x_source   (pass_x_source),
    .pass_x_continue (pass_x_continue),
    .pass_y_offset   (pass_y_offset),
    .pass_y_source   (pass_y_source),
    .pass_final      (pass_final),
    .pass_first      (pass_first),
    .pass_end        (pass_end),
    .pass_end_error  (pass_end_error),
    .pass_end_empty  (pass_end_empty),
    .sel_valid       (sel_valid),
    .sel_done        (sel_done),
    .sel_code        (sel_code),
    .sel_stream      (sel_stream),
    .sel_pos         (sel_pos),
    .sel_slot        (sel_slot),
    .sel_stop        (sel_stop),
    .sel_lit         (sel_lit),
    .sel_final       (sel_final),
    .sel_first       (sel_first),
    .sel_end         (sel_end),
    .sel_end_error   (sel_end_error),
    .sel_end_empty   (sel_end_empty),
    .sel_read        (sel_read),
    .sel_macro       (sel_macro),
    .sel_addr        (sel_addr),
    .sel_copy        (sel_copy),
    .sel_copy_slot   (sel_copy_slot),
    .next_valid      (next_valid),
    .next_read       (next_read),
    .next_macro      (next_macro),
    .next_addr       (next_addr)
  );

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------

  logic        write_valid;
  logic [1:0]  write_macro;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] hist_word [4];
  logic        hist_busy;

  dce_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .sel_valid     (sel_valid),
    .sel_read      (sel_read),
    .sel_macro     (sel_macro),
    .sel_addr      (sel_addr),
    .sel_copy      (sel_copy),
    .sel_copy_slot (sel_copy_slot),
    .sel_done      (sel_done),
    .next_valid    (next_valid),
    .next_read     (next_read),
    .next_macro    (next_macro),
    .next_addr     (next_addr),
    .write_valid   (write_valid),
    .write_macro   (write_macro),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .hist_word     (hist_word),
    .busy          (hist_busy)
  );

  // ---------------------------------------------------------------------------
  // Data stage and output
  // ---------------------------------------------------------------------------

  logic data_busy;

  dce_copy_data u_data (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .sel_valid      (sel_valid),
    .sel_done       (sel_done),
    .sel_code       (sel_code),
    .sel_stream     (sel_stream),
    .sel_pos        (sel_pos),
    .sel_slot       (sel_slot),
    .sel_stop       (sel_stop),
    .sel_lit        (sel_lit),
    .sel_final      (sel_final),
    .sel_first      (sel_first),
    .sel_end        (sel_end),
    .sel_end_error  (sel_end_error),
    .sel_end_empty  (sel_end_empty),
    .hist_word      (hist_word),
    .write_valid    (write_valid),
    .write_macro    (write_macro),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_bytes      (out_bytes),
    .out_first      (out_first),
    .out_stream     (out_stream),
    .end_valid      (end_valid),
    .end_stream     (end_stream),
    .end_error      (end_error),
    .end_empty      (end_empty),
    .busy           (data_busy)
  );

  assign end_dest = out_dest;

  assign idle = !(check_busy | plan_busy | pass_valid | next_valid | sel_valid | hist_busy | data_busy);

endmodule
