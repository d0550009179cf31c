// AXI4-Lite register file on the register clock.
module cpr_register_file (
  input  logic         reg_clk,
  input  logic         rst_n,             // register-domain reset, formed on clk

  // AXI4-LITE
  input  logic         axil_awvalid,
  output logic         axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_awaddr,       // bits 1 and 0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_araddr,       // bits 1 and 0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // CONFIGURATION
  output logic         format,
  output logic         hold,
  output logic [3:0]   average_exponent,
  output logic [3:0]   freq_exponent,
  output logic [2:0]   lane_exponent,
  output logic [5:0]   block_cycles,
  output logic [71:0]  taps,              // c_k in bits 8k+7 to 8k
  output logic         bist_start,        // one reg_clk cycle

  // STATUS, clk domain
  input  logic [15:0]  phase_step,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [9:0]   bist_fail
);

  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] CONTROL = 10'd1;
  localparam logic [9:0] EXPONENT = 10'd2;
  localparam logic [9:0] BLOCK = 10'd3;
  localparam logic [9:0] TAPS0 = 10'd4;
  localparam logic [9:0] TAPS1 = 10'd5;
  localparam logic [9:0] TAPS2 = 10'd6;
  localparam logic [9:0] PHASE_STEP = 10'd7;
  localparam logic [9:0] BIST_CONTROL = 10'd8;
  localparam logic [9:0] BIST_STATUS = 10'd9;

  localparam logic [31:0] ID_VALUE = 32'h43505201;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic        write_ready;
  logic        write_response;
  logic [1:0]  write_status;
  logic        read_ready;
  logic        read_response;
  logic [1:0]  read_status;
  logic        write_allowed;
  logic [31:0] read_value;
  logic        read_allowed;

  assign write_index = axil_awaddr[11:2];
  assign read_index = axil_araddr[11:2];

  // HANDSHAKE OUTPUTS
  // reg_clk is parked while both block resets are asserted, so these
  // registers take their reset only once the divider runs. The reset, formed
  // on clk, masks them until then, which keeps every handshake output low
  // and known throughout the reset.
  assign axil_awready = write_ready && rst_n;
  assign axil_wready = write_ready && rst_n;
  assign axil_bvalid = write_response && rst_n;
  assign axil_bresp = axil_bvalid ? write_status : OKAY;
  assign axil_arready = read_ready && rst_n;
  assign axil_rvalid = read_response && rst_n;
  assign axil_rresp = axil_rvalid ? read_status : OKAY;

  // WRITE CHANNEL
  // Ready is registered and raised only once both valids are seen, so no
  // input reaches an output within the cycle.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= !write_ready && axil_awvalid && axil_wvalid && !write_response;
      if (write_ready)
        write_response <= 1'b1;
      else if (axil_bready)
        write_response <= 1'b0;
    end
  end

  always_comb begin
    case (write_index)
      CONTROL, EXPONENT, BLOCK, TAPS0, TAPS1, TAPS2, BIST_CONTROL: write_allowed = 1'b1;
      default: write_allowed = 1'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (write_ready)
      write_status <= write_allowed ? OKAY : SLVERR;
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      format <= 1'b1;
      hold <= 1'b0;
      average_exponent <= 4'd14;
      freq_exponent <= 4'd8;
      lane_exponent <= 3'd4;
      block_cycles <= 6'd8;
      taps <= {9{8'h40}};
    end else if (write_ready) begin
      case (write_index)
        CONTROL: begin
          if (axil_wstrb[0])
            {hold, format} <= axil_wdata[1:0];
          if (axil_wstrb[1])
            average_exponent <= axil_wdata[11:8];
        end
        EXPONENT: begin
          if (axil_wstrb[0])
            freq_exponent <= axil_wdata[3:0];
          if (axil_wstrb[1])
            lane_exponent <= axil_wdata[10:8];
        end
        BLOCK: begin
          if (axil_wstrb[0])
            block_cycles <= axil_wdata[5:0];
        end
        TAPS0: begin
          for (int i = 0; i < 4; i++)
            if (axil_wstrb[i])
              taps[8*i +: 8] <= axil_wdata[8*i +: 8];
        end
        TAPS1: begin
          for (int i = 0; i < 4; i++)
            if (axil_wstrb[i])
              taps[32 + 8*i +: 8] <= axil_wdata[8*i +: 8];
        end
        TAPS2: begin
          if (axil_wstrb[0])
            taps[71:64] <= axil_wdata[7:0];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= write_ready && write_index == BIST_CONTROL && axil_wstrb[0] && axil_wdata[0];
  end

  // READ CHANNEL
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= !read_ready && axil_arvalid && !read_response;
      if (read_ready)
        read_response <= 1'b1;
      else if (axil_rready)
        read_response <= 1'b0;
    end
  end

  // Phase step and BIST status come from clk registers. The two clocks share
  // one source, so they are sampled directly and timed as one clk cycle.
  always_comb begin
    read_value = '0;
    read_allowed = 1'b1;
    case (read_index)
      ID: read_value = ID_VALUE;
      CONTROL: read_value[11:0] = {average_exponent, 6'd0, hold, format};
      EXPONENT: read_value = {21'd0, lane_exponent, 4'd0, freq_exponent};
      BLOCK: read_value[5:0] = block_cycles;
      TAPS0: read_value = taps[31:0];
      TAPS1: read_value = taps[63:32];
      TAPS2: read_value[7:0] = taps[71:64];
      PHASE_STEP: read_value[15:0] = phase_step;
      BIST_CONTROL: read_value = '0;
      BIST_STATUS: read_value = {14'd0, bist_fail, 6'd0, bist_done, bist_busy};
      default: read_allowed = 1'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (read_ready) begin
      axil_rdata <= read_value;
      read_status <= read_allowed ? OKAY : SLVERR;
    end
  end

endmodule
