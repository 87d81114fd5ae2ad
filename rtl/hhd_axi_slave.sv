// AXI4-Lite slave handshakes, one transfer at a time.
module hhd_axi_slave (
  input  logic        aclk,
  input  logic        reset,          // either reset, as seen on aclk
  input  logic        accept,         // a new transfer may start

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,   // registers are whole words, so bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REGISTER SIDE
  output logic [9:0]  address,        // word address of the transfer
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        write_access,   // one cycle, the register side answers at once
  input  logic        write_error,
  output logic        read_access,    // held until read_ready
  output logic        read_first,     // first cycle of read_access
  input  logic        read_ready,
  input  logic        read_error,
  input  logic [31:0] read_data,
  output logic        quiet           // no access pending or about to start
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WRITE,
    READ,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  assign write_access = state == WRITE;
  assign read_access = state == READ;
  assign quiet = state == IDLE || state == WRITE_RESPONSE || state == READ_RESPONSE;

  // STATE
  // The ready outputs are registered, so they rise a cycle after valid and the handshake
  // falls on the next edge, where the master still holds valid.
  always_ff @(posedge aclk) begin
    if (reset) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_first <= state == READ_ACCEPT;
      case (state)
        IDLE: begin
          if (accept && s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (accept && s_axi_arvalid) begin
            state <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state <= WRITE;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
        end
        READ_ACCEPT: begin
          state <= READ;
          s_axi_arready <= 1'b0;
        end
        WRITE: begin
          state <= WRITE_RESPONSE;
          s_axi_bvalid <= 1'b1;
        end
        READ: begin
          if (read_ready) begin
            state <= READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        default: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // TRANSFER FIELDS
  always_ff @(posedge aclk) begin
    if (state == WRITE_ACCEPT) begin
      address <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end else if (state == READ_ACCEPT) begin
      address <= s_axi_araddr[11:2];
    end
  end

  // RESPONSES
  // Only OKAY and SLVERR are answered, so bit 0 of each response is a constant.
  logic write_failed;
  logic read_failed;

  always_ff @(posedge aclk) begin
    if (reset) begin
      write_failed <= 1'b0;
    end else if (state == WRITE) begin
      write_failed <= write_error;
    end
  end

  always_ff @(posedge aclk) begin
    if (reset) begin
      read_failed <= 1'b0;
      s_axi_rdata <= '0;
    end else if (state == READ && read_ready) begin
      read_failed <= read_error;
      s_axi_rdata <= read_data;
    end
  end

  assign s_axi_bresp = {write_failed, 1'b0};
  assign s_axi_rresp = {read_failed, 1'b0};

  // MASTER HOLDS VALID UNTIL READY
  always_ff @(posedge aclk) begin
    if (!reset && state == WRITE_ACCEPT) begin
      write_held: assert (s_axi_awvalid && s_axi_wvalid);
    end
    if (!reset && state == READ_ACCEPT) begin
      read_held: assert (s_axi_arvalid);
    end
  end

  // ONE R PER AR
  always_ff @(posedge aclk) begin
    if (!reset && s_axi_rvalid) begin
      one_response: assert (state == READ_RESPONSE && !s_axi_arready);
    end
  end

endmodule
