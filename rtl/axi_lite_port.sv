// AXI4-Lite subordinate that hands one access at a time to csr_regs. Each
// channel has its own holding register, so write address and data can come in
// either order and a read can wait behind a write. An access is handed over by
// flipping creq_toggle and is done when cresp_toggle matches it. While the core
// is in reset nothing new is taken, a transfer not yet handed over is answered
// with SLVERR, a handed read too, and a handed write is handed over again once
// the reset is over.
module axi_lite_port (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        creq_toggle,
  output logic        creq_write,
  output logic [15:0] creq_addr,
  output logic [31:0] creq_wdata,
  output logic [3:0]  creq_strb,
  input  logic        cresp_toggle,
  input  logic [31:0] cresp_rdata,
  input  logic        cresp_error,
  input  logic        csr_pending,
  input  logic        core_in_reset
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // holding registers
  logic        write_addr_full;
  logic [15:0] write_addr;
  logic        write_data_full;
  logic        read_full;
  logic [15:0] read_addr;
  logic        write_sent;
  logic        handed;
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;

  assign s_axi_awready = awready_reg & ~rst;
  assign s_axi_wready = wready_reg & ~rst;
  assign s_axi_arready = arready_reg & ~rst;
  assign creq_addr = creq_write ? write_addr : read_addr;

  logic accept_write_addr;
  logic accept_write_data;
  logic accept_read;
  logic write_complete;
  logic hand_write;
  logic hand_read;
  logic answered;
  logic abort_write;
  logic abort_read;
  logic write_addr_full_next;
  logic write_data_full_next;
  logic read_full_next;
  logic core_open;

  assign accept_write_addr = s_axi_awvalid & s_axi_awready;
  assign accept_write_data = s_axi_wvalid & s_axi_wready;
  assign accept_read = s_axi_arvalid & s_axi_arready;
  assign write_complete = write_addr_full & write_data_full;
  assign core_open = ~core_in_reset & ~csr_pending;

  // hand-over, writes first: a complete write holds back the read also
  // while it waits for the B channel to take the previous write's response
  assign hand_write = ~handed & ~core_in_reset & write_complete & ~s_axi_bvalid;
  assign hand_read = ~handed & ~core_in_reset & read_full & ~s_axi_rvalid & ~write_complete;
  assign answered = handed & ~core_in_reset & (cresp_toggle == creq_toggle);

  // The csr response toggle is not trusted while the core is in reset, since
  // its reset looks like an answer. A write never handed over, or a read in
  // any state, is answered with SLVERR then.
  assign abort_write = core_in_reset & write_complete & ~write_sent & ~s_axi_bvalid;
  assign abort_read = core_in_reset & read_full & ~s_axi_rvalid;

  assign write_addr_full_next = (write_addr_full | accept_write_addr) & ~(answered & creq_write) & ~abort_write;
  assign write_data_full_next = (write_data_full | accept_write_data) & ~(answered & creq_write) & ~abort_write;
  assign read_full_next = (read_full | accept_read) & ~(answered & ~creq_write) & ~abort_read;

  always_ff @(posedge clk) begin
    if (accept_write_addr) begin
      write_addr <= s_axi_awaddr;
    end
    if (accept_write_data) begin
      creq_wdata <= s_axi_wdata;
      creq_strb <= s_axi_wstrb;
    end
    if (accept_read) begin
      read_addr <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr_full <= 1'b0;
      write_data_full <= 1'b0;
      read_full <= 1'b0;
      write_sent <= 1'b0;
      handed <= 1'b0;
      creq_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      awready_reg <= core_open;
      wready_reg <= core_open;
      arready_reg <= core_open;
      // An access handed over before this reset may still finish in csr_regs,
      // so the toggle takes the value that csr_regs has already seen.
      creq_toggle <= ~core_in_reset & (cresp_toggle ^ csr_pending);
    end else begin
      write_addr_full <= write_addr_full_next;
      write_data_full <= write_data_full_next;
      read_full <= read_full_next;
      awready_reg <= ~write_addr_full_next & (core_open | write_data_full_next);
      wready_reg <= ~write_data_full_next & (core_open | write_addr_full_next);
      arready_reg <= ~read_full_next & core_open;

      // hand-over and answer
      if (core_in_reset) begin
        creq_toggle <= 1'b0;
        handed <= 1'b0;
      end else if (hand_write || hand_read) begin
        creq_toggle <= ~creq_toggle;
        creq_write <= hand_write;
        handed <= 1'b1;
      end else if (answered) begin
        handed <= 1'b0;
      end

      if (hand_write) begin
        write_sent <= 1'b1;
      end else if (answered && creq_write) begin
        write_sent <= 1'b0;
      end

      // write response
      if ((answered && creq_write) || abort_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= abort_write ? RESP_SLVERR : (cresp_error ? RESP_DECERR : RESP_OKAY);
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      // read response
      if ((answered && !creq_write) || abort_read) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= abort_read ? RESP_SLVERR : (cresp_error ? RESP_DECERR : RESP_OKAY);
        s_axi_rdata <= abort_read ? 32'd0 : cresp_rdata;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
