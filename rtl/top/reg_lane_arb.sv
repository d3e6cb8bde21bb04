// Lane configuration port arbiter, engine against host.
// One request at a time goes to the lane, and the engine goes first when
// both masters ask in one cycle. Both masters and the lane use the same
// protocol: the request is held until a one-cycle acknowledge and falls in
// the next cycle. The port stays closed in the cycle of the acknowledge to
// the master, because that master's request is still high then.
module reg_lane_arb (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        init_done,

  input  logic        ecfg_req,
  input  logic        ecfg_wr,
  input  logic [7:0]  ecfg_addr,
  input  logic [15:0] ecfg_wdata,
  output logic        ecfg_ack,
  output logic [15:0] ecfg_rdata,

  input  logic        host_cfg_req,
  input  logic        host_cfg_wr,
  input  logic [7:0]  host_cfg_addr,
  input  logic [15:0] host_cfg_wdata,
  output logic        host_cfg_ack,
  output logic [15:0] host_cfg_rdata,

  output logic        cfg_req,
  output logic        cfg_wr,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [15:0] cfg_rdata
);

  logic        owner_host;
  logic        returning;
  logic        port_free;
  logic        grant_engine;
  logic        grant_host;
  logic [15:0] return_data;

  // Grant
  // A fixed priority keeps the order of arrival. The port reopens in the
  // cycle after an acknowledge, in which the served master's request is
  // low, so a master that waited is granted before the other can ask again.
  assign port_free = !cfg_req && !returning;
  assign grant_engine = port_free && init_done && ecfg_req;
  assign grant_host = port_free && init_done && host_cfg_req && !ecfg_req;

  // Lane request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_req <= 1'b0;
      cfg_wr <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      owner_host <= 1'b0;
    end else begin
      if (grant_engine) begin
        cfg_req <= 1'b1;
        cfg_wr <= ecfg_wr;
        cfg_addr <= ecfg_addr;
        cfg_wdata <= ecfg_wdata;
        owner_host <= 1'b0;
      end else if (grant_host) begin
        cfg_req <= 1'b1;
        cfg_wr <= host_cfg_wr;
        cfg_addr <= host_cfg_addr;
        cfg_wdata <= host_cfg_wdata;
        owner_host <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Acknowledge to the owner
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ecfg_ack <= 1'b0;
      host_cfg_ack <= 1'b0;
      returning <= 1'b0;
      return_data <= '0;
    end else begin
      ecfg_ack <= cfg_req && cfg_ack && !owner_host;
      host_cfg_ack <= cfg_req && cfg_ack && owner_host;
      returning <= cfg_req && cfg_ack;
      if (cfg_req && cfg_ack) begin
        return_data <= cfg_rdata;
      end
    end
  end

  assign ecfg_rdata = return_data;
  assign host_cfg_rdata = return_data;

endmodule
