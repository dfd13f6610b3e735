// Register port: four-phase handshake from clk_mgmt into clk_core
//
// The mgmt side captures an access into holding flops and raises its request level. The core
// side sees the request through a synchronizer, performs the access in one cycle, keeps the read
// data and raises its acknowledge, which the mgmt side sees through its own synchronizer before
// it acknowledges the requester and drops the request. Address, data and read data cross as held
// values, and after its own reset each side waits until any level left from before has settled.
// A write whose acknowledge a core reset cuts short is performed again after the reset.
module rps_reg_port
  import rps_pkg::*;
(
  // mgmt side
  input  logic              clk_mgmt,
  input  logic              mgmt_rst,
  input  logic              mgmt_rst_n,
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [ADDR_W-1:0] reg_addr,
  input  logic [DATA_W-1:0] reg_wdata,
  output logic              reg_ack,
  output logic [DATA_W-1:0] reg_rdata,

  // core side
  input  logic              clk_core,
  input  logic              core_rst,
  input  logic              scan_en,
  output logic              access_valid,
  output logic              access_write,
  output logic [ADDR_W-1:0] access_addr,
  output logic [DATA_W-1:0] access_wdata,
  input  logic [DATA_W-1:0] access_rdata
);

  // handshake levels
  logic mgmt_req;
  logic core_ack;
  logic req_sync;
  logic ack_sync;

  rps_sync u_req_sync (
    .clk (clk_core),
    .d   (mgmt_req),
    .q   (req_sync)
  );

  rps_sync u_ack_sync (
    .clk (clk_mgmt),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // mgmt reset wait
  logic [2:0] mgmt_wait;
  logic       mgmt_ready;

  assign mgmt_ready = mgmt_wait[2];

  always_ff @(posedge clk_mgmt) begin
    if (mgmt_rst) begin
      mgmt_wait <= '0;
    end else if (!mgmt_ready) begin
      mgmt_wait <= mgmt_wait + 3'd1;
    end
  end

  // mgmt handshake
  logic req_low_seen;
  logic start;
  logic complete;
  logic ack_pulse;

  assign start    = reg_req & req_low_seen & ~mgmt_req & ~ack_sync & mgmt_ready & ~mgmt_rst;
  assign complete = mgmt_req & ack_sync;

  always_ff @(posedge clk_mgmt) begin
    if (mgmt_rst) begin
      mgmt_req     <= 1'b0;
      ack_pulse    <= 1'b0;
      req_low_seen <= 1'b1;
    end else begin
      mgmt_req  <= start | (mgmt_req & ~ack_sync);
      ack_pulse <= complete;
      if (complete) begin
        req_low_seen <= 1'b0;
      end else if (!reg_req) begin
        req_low_seen <= 1'b1;
      end
    end
  end

  // The pulse can be set at the edge at which the synchronized reset rises, so the reset masks
  // it to keep reg_ack low in every reset cycle.
  assign reg_ack = ack_pulse & ~mgmt_rst;

  // Holding flops have no reset and their gate ignores mgmt_rst. The core side may still
  // perform the access after a mgmt reset has dropped the request, so the fields must not move.
  logic hold_clk;

  rps_clock_gate u_hold_gate (
    .clk       (clk_mgmt),
    .enable    (start),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  logic              held_write;
  logic [ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0] held_wdata;

  always_ff @(posedge hold_clk) begin
    held_write <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data to the requester
  logic [DATA_W-1:0] core_rdata;
  logic              reg_rdata_clk;

  rps_clock_gate u_reg_rdata_gate (
    .clk       (clk_mgmt),
    .enable    (complete),
    .reset     (mgmt_rst),
    .scan_en   (scan_en),
    .gated_clk (reg_rdata_clk)
  );

  always_ff @(posedge reg_rdata_clk) begin
    if (mgmt_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  // Core reset wait. An acknowledge cut short by a core reset may still be caught by the mgmt
  // side, so no access is performed until that side has dropped the completed request.
  logic [5:0] core_wait;
  logic       core_ready;

  assign core_ready = core_wait[5];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_wait <= '0;
    end else if (!core_ready) begin
      core_wait <= core_wait + 6'd1;
    end
  end

  // Kept write. A core reset clears core_ack and returns the written register to its reset value,
  // but the mgmt side may already have caught the acknowledge and acknowledged the write. So the
  // core side keeps each write that it performs, with its address and data, until it sees the
  // request drop while its acknowledge is high. A write still kept when the wait after a core reset
  // ends is performed again, on the reset values, before any new access. The kept address and data
  // have no reset, and only the mgmt reset, taken into clk_core by its own synchronizer, clears the
  // kept flag besides the end of the handshake. A core reset leaves the flag alone, and a mgmt
  // reset, alone or with a core reset, ends in no write performed again.
  logic              mgmt_rst_n_core;
  logic              kept;
  logic [ADDR_W-1:0] kept_addr;
  logic [DATA_W-1:0] kept_wdata;
  logic              port_valid;
  logic              port_write;
  logic              replay;

  rps_sync u_mgmt_rst_sync (
    .clk (clk_core),
    .d   (mgmt_rst_n),
    .q   (mgmt_rst_n_core)
  );

  // core handshake
  assign port_valid = req_sync & ~core_ack & ~kept & core_ready & ~core_rst;
  assign port_write = port_valid & held_write;
  assign replay     = kept & ~core_ack & core_ready & ~core_rst;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= port_valid | (core_ack & req_sync);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!mgmt_rst_n_core) begin
      kept <= 1'b0;
    end else if (port_write) begin
      kept <= 1'b1;
    end else if (replay || (core_ack && !req_sync)) begin
      kept <= 1'b0;
    end
  end

  logic kept_clk;

  rps_clock_gate u_kept_gate (
    .clk       (clk_core),
    .enable    (port_write),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_addr  <= held_addr;
    kept_wdata <= held_wdata;
  end

  assign access_valid = port_valid | replay;
  assign access_write = replay | held_write;
  assign access_addr  = replay ? kept_addr : held_addr;
  assign access_wdata = replay ? kept_wdata : held_wdata;

  // Read data has no reset and its gate ignores core_rst, so a core reset cannot change a
  // value that the mgmt side is about to take.
  logic core_rdata_clk;

  rps_clock_gate u_core_rdata_gate (
    .clk       (clk_core),
    .enable    (port_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= held_write ? '0 : access_rdata;
  end

endmodule
