// ----------------------------------------------------------------------------
// psf.sv  Half-shell pair scheduler and distance filter bank
// ----------------------------------------------------------------------------

module psf #(
  parameter int HOME_ATOMS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         imp_valid,
  output logic         imp_ready,
  input  logic [127:0] imp_data,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         lane0_valid,
  input  logic         lane0_ready,
  output logic [47:0]  lane0_data,
  output logic         lane1_valid,
  input  logic         lane1_ready,
  output logic [47:0]  lane1_data,
  input  logic         fret_in_valid,
  input  logic [255:0] fret_in_data,
  output logic         fret_out_valid,
  output logic [255:0] fret_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int FILTERS    = 2 * HOME_ATOMS;
  localparam int INDEX_BITS = $clog2(HOME_ATOMS);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_sync_n;
  logic cfg_rst_sync_n;
  logic rst;
  logic cfg_rst;

  psf_sync u_rst_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  psf_sync u_cfg_rst_sync (
    .clk   (cfg_clk),
    .clear (1'b0),
    .d     (cfg_rst_n),
    .q     (cfg_rst_sync_n)
  );

  assign rst     = !rst_sync_n;
  assign cfg_rst = !cfg_rst_sync_n;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Control port
  // ==========================================================================

  logic        access_valid;
  logic        access_we;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        run_start;
  logic        clear_counts;
  logic        import_ready;
  logic [5:0]  region;
  logic [4:0]  home_first;
  logic [4:0]  home_last;
  logic [32:0] cutoff;
  logic        run_active;
  logic        stall;
  logic        hold;

  psf_csr_cdc u_csr_cdc (
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .clk          (clk),
    .rst          (rst),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  psf_csr u_csr (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .run_active   (run_active),
    .stall        (stall),
    .hold         (hold),
    .lane_taken   ({lane1_valid && lane1_ready, lane0_valid && lane0_ready}),
    .start        (run_start),
    .clear_counts (clear_counts),
    .import_ready (import_ready),
    .region       (region),
    .home_first   (home_first),
    .home_last    (home_last),
    .cutoff       (cutoff)
  );

  // ==========================================================================
  // Import and store
  // ==========================================================================

  logic            write_valid;
  logic [2:0]      write_bank;
  logic [7:0]      write_word;
  logic [63:0]     write_data;
  logic [32*7-1:0] counts;
  logic [31:0]     occupied;
  logic [8*64-1:0] bank_rdata;

  assign imp_ready = import_ready;

  psf_import u_import (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .imp_valid    (imp_valid),
    .imp_ready    (import_ready),
    .imp_data     (imp_data[74:0]),
    .region       (region[3:0]),
    .clear_counts (clear_counts),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_data   (write_data),
    .counts       (counts),
    .occupied     (occupied)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                  sequencer_running;
  logic                  bank_addr0_valid;
  logic [2:0]            bank_addr0_bank;
  logic [7:0]            bank_addr0_word;
  logic [4:0]            bank_addr0_cell;
  logic [5:0]            bank_addr0_offset;
  logic                  bank_addr0_home;
  logic                  bank_addr0_load;
  logic                  bank_addr0_capture;
  logic [INDEX_BITS-1:0] bank_addr0_index;
  logic                  bank_addr0_switch;
  logic                  bank_addr1_valid;
  logic [2:0]            bank_addr1_bank;
  logic [7:0]            bank_addr1_word;
  logic [4:0]            bank_addr1_cell;
  logic [5:0]            bank_addr1_offset;

  psf_sequencer #(
    .HOME_ATOMS (HOME_ATOMS)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .hold               (hold),
    .start              (run_start),
    .region             (region[3:0]),
    .home_first         (home_first),
    .home_last          (home_last),
    .counts             (counts),
    .occupied           (occupied),
    .running            (sequencer_running),
    .stall              (stall),
    .bank_addr0_valid   (bank_addr0_valid),
    .bank_addr0_bank    (bank_addr0_bank),
    .bank_addr0_word    (bank_addr0_word),
    .bank_addr0_cell    (bank_addr0_cell),
    .bank_addr0_offset  (bank_addr0_offset),
    .bank_addr0_home    (bank_addr0_home),
    .bank_addr0_load    (bank_addr0_load),
    .bank_addr0_capture (bank_addr0_capture),
    .bank_addr0_index   (bank_addr0_index),
    .bank_addr0_switch  (bank_addr0_switch),
    .bank_addr1_valid   (bank_addr1_valid),
    .bank_addr1_bank    (bank_addr1_bank),
    .bank_addr1_word    (bank_addr1_word),
    .bank_addr1_cell    (bank_addr1_cell),
    .bank_addr1_offset  (bank_addr1_offset)
  );

  psf_store u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .hold        (hold),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_word  (write_word),
    .write_data  (write_data),
    .read0_valid (bank_addr0_valid),
    .read0_bank  (bank_addr0_bank),
    .read0_word  (bank_addr0_word),
    .read1_valid (bank_addr1_valid),
    .read1_bank  (bank_addr1_bank),
    .read1_word  (bank_addr1_word),
    .bank_rdata  (bank_rdata)
  );

  // ==========================================================================
  // Streams and home registers
  // ==========================================================================

  logic [1:0]                   stream_active;
  logic                         capture_valid;
  logic [INDEX_BITS-1:0]        capture_index;
  logic                         switch_batch;
  logic [15:0]                  capture_x;
  logic [15:0]                  capture_y;
  logic [15:0]                  capture_z;
  logic [10:0]                  capture_slot;
  logic [1:0][HOME_ATOMS-1:0]   nb_valid;
  logic [1:0][HOME_ATOMS*16-1:0] nb_x;
  logic [1:0][HOME_ATOMS*16-1:0] nb_y;
  logic [1:0][HOME_ATOMS*16-1:0] nb_z;
  logic [1:0][HOME_ATOMS*11-1:0] nb_slot;
  logic [1:0][HOME_ATOMS*2-1:0] nb_dx;
  logic [1:0][HOME_ATOMS*2-1:0] nb_dy;
  logic [1:0][HOME_ATOMS*2-1:0] nb_dz;
  logic [1:0][HOME_ATOMS-1:0]   nb_home_cell;
  logic [HOME_ATOMS-1:0]        home_valid;
  logic [HOME_ATOMS*16-1:0]     home_x;
  logic [HOME_ATOMS*16-1:0]     home_y;
  logic [HOME_ATOMS*16-1:0]     home_z;
  logic [HOME_ATOMS*11-1:0]     home_slot;

  psf_stream #(
    .HOME_ATOMS (HOME_ATOMS)
  ) u_stream0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .hold              (hold),
    .bank_addr_valid   (bank_addr0_valid),
    .bank_addr_bank    (bank_addr0_bank),
    .bank_addr_slot    ({bank_addr0_cell, bank_addr0_word[5:0]}),
    .bank_addr_offset  (bank_addr0_offset),
    .bank_addr_home    (bank_addr0_home),
    .bank_addr_load    (bank_addr0_load),
    .bank_addr_capture (bank_addr0_capture),
    .bank_addr_index   (bank_addr0_index),
    .bank_addr_switch  (bank_addr0_switch),
    .bank_rdata        (bank_rdata),
    .capture_valid     (capture_valid),
    .capture_index     (capture_index),
    .switch_batch      (switch_batch),
    .atom_x            (capture_x),
    .atom_y            (capture_y),
    .atom_z            (capture_z),
    .atom_slot         (capture_slot),
    .nb_valid          (nb_valid[0]),
    .nb_x              (nb_x[0]),
    .nb_y              (nb_y[0]),
    .nb_z              (nb_z[0]),
    .nb_slot           (nb_slot[0]),
    .nb_dx             (nb_dx[0]),
    .nb_dy             (nb_dy[0]),
    .nb_dz             (nb_dz[0]),
    .nb_home_cell      (nb_home_cell[0]),
    .active            (stream_active[0])
  );

  // Stream 1 never reads the home cell and never opens a batch, so those
  // tags are tied low.
  psf_stream #(
    .HOME_ATOMS (HOME_ATOMS)
  ) u_stream1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .hold              (hold),
    .bank_addr_valid   (bank_addr1_valid),
    .bank_addr_bank    (bank_addr1_bank),
    .bank_addr_slot    ({bank_addr1_cell, bank_addr1_word[5:0]}),
    .bank_addr_offset  (bank_addr1_offset),
    .bank_addr_home    (1'b0),
    .bank_addr_load    (1'b0),
    .bank_addr_capture (1'b0),
    .bank_addr_index   ('0),
    .bank_addr_switch  (1'b0),
    .bank_rdata        (bank_rdata),
    .capture_valid     (),
    .capture_index     (),
    .switch_batch      (),
    .atom_x            (),
    .atom_y            (),
    .atom_z            (),
    .atom_slot         (),
    .nb_valid          (nb_valid[1]),
    .nb_x              (nb_x[1]),
    .nb_y              (nb_y[1]),
    .nb_z              (nb_z[1]),
    .nb_slot           (nb_slot[1]),
    .nb_dx             (nb_dx[1]),
    .nb_dy             (nb_dy[1]),
    .nb_dz             (nb_dz[1]),
    .nb_home_cell      (nb_home_cell[1]),
    .active            (stream_active[1])
  );

  psf_home #(
    .HOME_ATOMS (HOME_ATOMS)
  ) u_home (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hold          (hold),
    .capture_valid (capture_valid),
    .capture_index (capture_index),
    .capture_x     (capture_x),
    .capture_y     (capture_y),
    .capture_z     (capture_z),
    .capture_slot  (capture_slot),
    .switch_batch  (switch_batch),
    .home_valid    (home_valid),
    .home_x        (home_x),
    .home_y        (home_y),
    .home_z        (home_z),
    .home_slot     (home_slot)
  );

  // ==========================================================================
  // Filters and pair FIFOs
  // ==========================================================================

  // Filter k takes stream k / N and home register k % N.
  logic [FILTERS-1:0]    filter_active;
  logic [FILTERS-1:0]    fifo_not_empty;
  logic [FILTERS-1:0]    fifo_full;
  logic [FILTERS-1:0]    fifo_pop;
  logic [FILTERS*48-1:0] fifo_head;

  for (genvar k = 0; k < FILTERS; k++) begin : g_filter
    localparam int STREAM = k / HOME_ATOMS;
    localparam int ATOM   = k % HOME_ATOMS;

    logic        rec_valid;
    logic [47:0] rec_data;

    psf_filter u_filter (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .hold         (hold),
      .home_valid   (home_valid[ATOM]),
      .home_x       (home_x[16*ATOM +: 16]),
      .home_y       (home_y[16*ATOM +: 16]),
      .home_z       (home_z[16*ATOM +: 16]),
      .home_slot    (home_slot[11*ATOM +: 11]),
      .nb_valid     (nb_valid[STREAM][ATOM]),
      .nb_x         (nb_x[STREAM][16*ATOM +: 16]),
      .nb_y         (nb_y[STREAM][16*ATOM +: 16]),
      .nb_z         (nb_z[STREAM][16*ATOM +: 16]),
      .nb_slot      (nb_slot[STREAM][11*ATOM +: 11]),
      .nb_dx        (nb_dx[STREAM][2*ATOM +: 2]),
      .nb_dy        (nb_dy[STREAM][2*ATOM +: 2]),
      .nb_dz        (nb_dz[STREAM][2*ATOM +: 2]),
      .nb_home_cell (nb_home_cell[STREAM][ATOM]),
      .cutoff       (cutoff),
      .rec_valid    (rec_valid),
      .rec_data     (rec_data),
      .active       (filter_active[k])
    );

    psf_pair_fifo u_fifo (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (rec_valid && !hold),
      .push_data (rec_data),
      .pop       (fifo_pop[k]),
      .head_data (fifo_head[48*k +: 48]),
      .not_empty (fifo_not_empty[k]),
      .full      (fifo_full[k])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic merge_active;

  psf_merge #(
    .FILTERS (FILTERS)
  ) u_merge (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fifo_not_empty (fifo_not_empty),
    .fifo_full      (fifo_full),
    .fifo_head      (fifo_head),
    .fifo_pop       (fifo_pop),
    .hold           (hold),
    .lane0_valid    (lane0_valid),
    .lane0_ready    (lane0_ready),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_ready    (lane1_ready),
    .lane1_data     (lane1_data),
    .active         (merge_active)
  );

  // A run ends once no read, filter stage, pair FIFO or lane queue holds an
  // entry.
  assign run_active = sequencer_running
                   || |stream_active
                   || |filter_active
                   || |fifo_not_empty
                   || merge_active;

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  psf_fret u_fret (
    .clk       (clk),
    .in_valid  (fret_in_valid),
    .in_data   (fret_in_data),
    .out_valid (fret_out_valid),
    .out_data  (fret_out_data)
  );

endmodule
