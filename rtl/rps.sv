// Recirculation pass scheduler, one per ingress pipeline
module rps
  import rps_pkg::*;
#(
  parameter int NUM_CLASSES  = 16,
  parameter int S0_CREDITS   = 16,
  parameter int DRAIN_CYCLES = 256
) (
  // clocks and resets
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_mgmt,
  input  logic                rst_mgmt_n,

  // parser in
  input  logic [HDR_W-1:0]    parser_hdr,
  input  logic                parser_valid,
  output logic                parser_ready,

  // stage-0 out
  output logic [HDR_W-1:0]    s0_hdr,
  output logic [META_W-1:0]   s0_meta,
  output logic [PASS_W-1:0]   s0_pass,
  output logic [PROG_W-1:0]   s0_prog,
  output logic [TAG_W-1:0]    s0_tag,
  output logic [SEL_W-1:0]    s0_sel,
  output logic                s0_valid,
  input  logic                s0_credit,

  // last-stage return
  input  logic [HDR_W-1:0]    ls_hdr,
  input  logic [META_W-1:0]   ls_meta,
  input  logic [PASS_W-1:0]   ls_pass,
  input  logic [PROG_W-1:0]   ls_prog,
  input  logic [TAG_W-1:0]    ls_tag,
  input  logic                ls_recirc,
  input  logic                ls_valid,

  // deparser out
  output logic [HDR_W-1:0]    dp_hdr,
  output logic                dp_valid,
  input  logic                dp_ready,

  // register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [ADDR_W-1:0]   reg_addr,
  input  logic [DATA_W-1:0]   reg_wdata,
  output logic                reg_ack,
  output logic [DATA_W-1:0]   reg_rdata,

  // scan
  input  logic                scan_en,
  input  logic [23:0]         scan_in,
  output logic [23:0]         scan_out
);

  // Chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n_sync;
  logic mgmt_rst_n_sync;
  logic mgmt_rst;

  rps_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_rst_n_sync)
  );

  rps_sync u_mgmt_reset_sync (
    .clk (clk_mgmt),
    .d   (rst_mgmt_n),
    .q   (mgmt_rst_n_sync)
  );

  assign mgmt_rst = ~mgmt_rst_n_sync;

  // Core reset distribution: one registered copy for each unit, so that a
  // unit's reset starts at a flop placed beside its own load rather than at
  // the synchronizer by the clock pin, whose single net spanned the block.
  // Every copy adds the same cycle, so all units leave reset on the same
  // edge, one cycle after the synchronizer. Synthesis merges equal
  // registers, so the copies carry keep.
  localparam int RST_PARSER_IN    = 0;
  localparam int RST_ADMIT        = 1;
  localparam int RST_TAG_POOL     = 2;
  localparam int RST_FOLD_MAP     = 3;
  localparam int RST_S0_OUT       = 4;
  localparam int RST_RETURN_IN    = 5;
  localparam int RST_RECIRC_QUEUE = 6;
  localparam int RST_CLASS_LISTS  = 7;
  localparam int RST_ROB          = 8;
  localparam int RST_DP_OUT       = 9;
  localparam int RST_REGS         = 10;
  localparam int RST_REG_PORT     = 11;
  localparam int RST_COPIES       = 12;

  logic [RST_COPIES-1:0] core_rst;

  for (genvar i = 0; i < RST_COPIES; i++) begin : g_core_reset
    (* keep *) logic copy;

    (* keep *)
    always_ff @(posedge clk_core) begin
      copy <= ~core_rst_n_sync;
    end

    assign core_rst[i] = copy;
  end

  // parser candidate
  logic                 cand_valid;
  logic [HDR_W-1:0]     cand_hdr;
  logic [PROG_W-1:0]    cand_prog;
  logic [CLASS_W-1:0]   cand_class;

  // queue head
  logic                 queue_valid;
  logic                 queue_force;
  logic [HDR_W-1:0]     queue_hdr;
  logic [META_W-1:0]    queue_meta;
  logic [PASS_W-1:0]    queue_pass;
  logic [PROG_W-1:0]    queue_prog;
  logic [TAG_W-1:0]     queue_tag;

  // grant
  logic                 grant_parser;
  logic                 grant_queue;
  logic                 drain;
  logic                 credit_return;
  logic                 credit_overflow;
  logic [4:0]           credits;

  // tags
  logic                 tag_avail;
  logic [TAG_W-1:0]     alloc_tag;
  logic                 launch_valid;
  logic [TAG_W-1:0]     launch_tag;
  logic [PASS_W-1:0]    launch_pass;
  logic [7:0]           free_count;

  // selects
  logic [SEL_W-1:0]     parser_sel;
  logic [SEL_W-1:0]     queue_sel;
  logic                 fold_commit_valid;
  logic [4:0]           fold_commit_index;
  logic [SEL_W-1:0]     fold_commit_sel;
  logic [4:0]           fold_read_index;
  logic [SEL_W-1:0]     fold_read_sel;

  // configuration
  logic [7:0]           quantum_parser;
  logic [7:0]           quantum_queue;
  logic [NUM_PROGS-1:0] prog_enable;
  logic [2*NUM_PROGS-1:0] prog_passes;

  // return checks
  logic [TAG_W-1:0]     check_tag;
  logic                 check_outstanding;
  logic [PROG_W-1:0]    check_prog;
  logic [PASS_W-1:0]    check_passes;
  logic [PASS_W-1:0]    check_pass;
  logic                 check_clear;
  logic                 return_dropped;
  logic                 pass_overrun;

  // queue push
  logic                 push_valid;
  logic [HDR_W-1:0]     push_hdr;
  logic [META_W-1:0]    push_meta;
  logic [PASS_W-1:0]    push_pass;
  logic [PROG_W-1:0]    push_prog;
  logic [TAG_W-1:0]     push_tag;

  // reorder buffer and release
  logic                 rob_write_valid;
  logic [TAG_W-1:0]     rob_write_tag;
  logic [HDR_W-1:0]     rob_write_hdr;
  logic                 done_valid;
  logic [TAG_W-1:0]     done_tag;
  logic                 release_allow;
  logic                 release_valid;
  logic [TAG_W-1:0]     release_tag;
  logic                 rob_data_valid;
  logic [HDR_W-1:0]     rob_data_hdr;
  logic [TAG_W-1:0]     rob_data_tag;
  logic                 free_valid;
  logic [TAG_W-1:0]     free_tag;
  logic [PROG_W-1:0]    free_prog;

  // register access, core side
  logic                 access_valid;
  logic                 access_write;
  logic [ADDR_W-1:0]    access_addr;
  logic [DATA_W-1:0]    access_wdata;
  logic [DATA_W-1:0]    access_rdata;

  rps_parser_in #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_parser_in (
    .clk          (clk_core),
    .rst          (core_rst[RST_PARSER_IN]),
    .scan_en      (scan_en),
    .parser_hdr   (parser_hdr),
    .parser_valid (parser_valid),
    .parser_ready (parser_ready),
    .cand_valid   (cand_valid),
    .cand_hdr     (cand_hdr),
    .cand_prog    (cand_prog),
    .cand_class   (cand_class),
    .cand_take    (grant_parser)
  );

  rps_admit #(
    .S0_CREDITS   (S0_CREDITS),
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_admit (
    .clk             (clk_core),
    .rst             (core_rst[RST_ADMIT]),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_prog       (cand_prog),
    .prog_enable     (prog_enable),
    .queue_valid     (queue_valid),
    .queue_force     (queue_force),
    .tag_avail       (tag_avail),
    .credit_return   (credit_return),
    .quantum_parser  (quantum_parser),
    .quantum_queue   (quantum_queue),
    .grant_parser    (grant_parser),
    .grant_queue     (grant_queue),
    .drain           (drain),
    .credit_overflow (credit_overflow),
    .credits         (credits)
  );

  assign launch_valid = grant_parser | grant_queue;
  assign launch_tag   = grant_queue ? queue_tag : alloc_tag;
  assign launch_pass  = grant_queue ? queue_pass : '0;

  rps_tag_pool u_tag_pool (
    .clk               (clk_core),
    .rst               (core_rst[RST_TAG_POOL]),
    .scan_en           (scan_en),
    .alloc             (grant_parser),
    .alloc_prog        (cand_prog),
    .prog_passes       (prog_passes),
    .tag_avail         (tag_avail),
    .alloc_tag         (alloc_tag),
    .launch_valid      (launch_valid),
    .launch_tag        (launch_tag),
    .launch_pass       (launch_pass),
    .check_tag         (check_tag),
    .check_outstanding (check_outstanding),
    .check_prog        (check_prog),
    .check_passes      (check_passes),
    .check_pass        (check_pass),
    .check_clear       (check_clear),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .free_prog         (free_prog),
    .free_count        (free_count)
  );

  rps_fold_map u_fold_map (
    .clk          (clk_core),
    .rst          (core_rst[RST_FOLD_MAP]),
    .scan_en      (scan_en),
    .commit_valid (fold_commit_valid),
    .commit_index (fold_commit_index),
    .commit_sel   (fold_commit_sel),
    .parser_prog  (cand_prog),
    .parser_sel   (parser_sel),
    .queue_prog   (queue_prog),
    .queue_pass   (queue_pass),
    .queue_sel    (queue_sel),
    .read_index   (fold_read_index),
    .read_sel     (fold_read_sel)
  );

  rps_s0_out u_s0_out (
    .clk           (clk_core),
    .rst           (core_rst[RST_S0_OUT]),
    .scan_en       (scan_en),
    .grant_parser  (grant_parser),
    .grant_queue   (grant_queue),
    .cand_hdr      (cand_hdr),
    .cand_prog     (cand_prog),
    .alloc_tag     (alloc_tag),
    .parser_sel    (parser_sel),
    .queue_hdr     (queue_hdr),
    .queue_meta    (queue_meta),
    .queue_pass    (queue_pass),
    .queue_prog    (queue_prog),
    .queue_tag     (queue_tag),
    .queue_sel     (queue_sel),
    .s0_hdr        (s0_hdr),
    .s0_meta       (s0_meta),
    .s0_pass       (s0_pass),
    .s0_prog       (s0_prog),
    .s0_tag        (s0_tag),
    .s0_sel        (s0_sel),
    .s0_valid      (s0_valid),
    .s0_credit     (s0_credit),
    .credit_return (credit_return)
  );

  rps_return_in u_return_in (
    .clk               (clk_core),
    .rst               (core_rst[RST_RETURN_IN]),
    .scan_en           (scan_en),
    .drain             (drain),
    .ls_hdr            (ls_hdr),
    .ls_meta           (ls_meta),
    .ls_pass           (ls_pass),
    .ls_prog           (ls_prog),
    .ls_tag            (ls_tag),
    .ls_recirc         (ls_recirc),
    .ls_valid          (ls_valid),
    .check_tag         (check_tag),
    .check_outstanding (check_outstanding),
    .check_prog        (check_prog),
    .check_passes      (check_passes),
    .check_pass        (check_pass),
    .check_clear       (check_clear),
    .push_valid        (push_valid),
    .push_hdr          (push_hdr),
    .push_meta         (push_meta),
    .push_pass         (push_pass),
    .push_prog         (push_prog),
    .push_tag          (push_tag),
    .rob_write_valid   (rob_write_valid),
    .rob_write_tag     (rob_write_tag),
    .rob_write_hdr     (rob_write_hdr),
    .return_dropped    (return_dropped),
    .pass_overrun      (pass_overrun)
  );

  rps_recirc_queue u_recirc_queue (
    .clk        (clk_core),
    .rst        (core_rst[RST_RECIRC_QUEUE]),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_hdr   (push_hdr),
    .push_meta  (push_meta),
    .push_pass  (push_pass),
    .push_prog  (push_prog),
    .push_tag   (push_tag),
    .pop        (grant_queue),
    .head_valid (queue_valid),
    .head_force (queue_force),
    .head_hdr   (queue_hdr),
    .head_meta  (queue_meta),
    .head_pass  (queue_pass),
    .head_prog  (queue_prog),
    .head_tag   (queue_tag)
  );

  rps_class_lists #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_class_lists (
    .clk           (clk_core),
    .rst           (core_rst[RST_CLASS_LISTS]),
    .scan_en       (scan_en),
    .append_valid  (grant_parser),
    .append_tag    (alloc_tag),
    .append_class  (cand_class),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .release_allow (release_allow),
    .release_valid (release_valid),
    .release_tag   (release_tag)
  );

  rps_rob u_rob (
    .clk         (clk_core),
    .rst         (core_rst[RST_ROB]),
    .scan_en     (scan_en),
    .write_valid (rob_write_valid),
    .write_tag   (rob_write_tag),
    .write_hdr   (rob_write_hdr),
    .done_valid  (done_valid),
    .done_tag    (done_tag),
    .read_valid  (release_valid),
    .read_tag    (release_tag),
    .data_valid  (rob_data_valid),
    .data_hdr    (rob_data_hdr),
    .data_tag    (rob_data_tag)
  );

  rps_dp_out u_dp_out (
    .clk           (clk_core),
    .rst           (core_rst[RST_DP_OUT]),
    .scan_en       (scan_en),
    .release_valid (release_valid),
    .release_allow (release_allow),
    .data_valid    (rob_data_valid),
    .data_hdr      (rob_data_hdr),
    .data_tag      (rob_data_tag),
    .dp_hdr        (dp_hdr),
    .dp_valid      (dp_valid),
    .dp_ready      (dp_ready),
    .free_valid    (free_valid),
    .free_tag      (free_tag)
  );

  rps_regs u_regs (
    .clk               (clk_core),
    .rst               (core_rst[RST_REGS]),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .quantum_parser    (quantum_parser),
    .quantum_queue     (quantum_queue),
    .prog_enable       (prog_enable),
    .prog_passes       (prog_passes),
    .fold_commit_valid (fold_commit_valid),
    .fold_commit_index (fold_commit_index),
    .fold_commit_sel   (fold_commit_sel),
    .fold_read_index   (fold_read_index),
    .fold_read_sel     (fold_read_sel),
    .admitted          (grant_parser),
    .admitted_prog     (cand_prog),
    .recirculated      (grant_queue),
    .delivered         (free_valid),
    .delivered_prog    (free_prog),
    .return_dropped    (return_dropped),
    .pass_overrun      (pass_overrun),
    .credit_overflow   (credit_overflow),
    .drain             (drain),
    .free_count        (free_count),
    .credits           (credits)
  );

  rps_reg_port u_reg_port (
    .clk_mgmt     (clk_mgmt),
    .mgmt_rst     (mgmt_rst),
    .mgmt_rst_n   (mgmt_rst_n_sync),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .core_rst     (core_rst[RST_REG_PORT]),
    .scan_en      (scan_en),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

endmodule
