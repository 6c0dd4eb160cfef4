// ----------------------------------------------------------------------------
// pce_apb_bridge.sv : APB slave with a handshake into the core
// ----------------------------------------------------------------------------
module pce_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        core_reset_n,

  // APB slave
  input  logic        apb_psel,
  // An access is tracked from apb_psel and ends on apb_pready, so apb_penable
  // and the byte address bits are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request to the core, held while request is high
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,

  // response from the core, stable while acknowledge is high
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic [1:0] core_reset_history_n;
  logic       core_ready;

  pce_sync_bit u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Core reset release
  // ==========================================================================
  // A core reset that falls while an earlier release is still in the APB
  // copy's flops leaves the copy high for up to two edges before it shows the
  // new reset, and the core could arm on that pulse. An access waits until
  // the copy has been high on three edges in a row, so a request raised before
  // the bridge sees the latest reset rides on a release that began before the
  // reset fell, which the core has seen end before it arms again.
  always_ff @(posedge pclk) begin
    core_reset_history_n <= {core_reset_history_n[0], core_reset_n};
  end

  assign core_ready = core_reset_n && (&core_reset_history_n);

  // ==========================================================================
  // Access control
  // ==========================================================================
  // An access starts on apb_psel alone, so one whose setup cycle fell in the
  // APB reset is still answered. After an APB reset a request that the reset
  // cut short may still be closing in the core: no new request is raised until
  // the synchronized acknowledge reads low.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (apb_psel && !core_reset_n) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end
          else if (apb_psel && core_ready && !acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT_CORE;
          end
        end

        WAIT_CORE: begin
          if (!core_reset_n) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end
          else if (acknowledge_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_error ? '0 : response_rdata;
            state       <= RESPOND;
          end
        end

        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Request hold
  // ==========================================================================
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_wdata   <= apb_pwdata;
    end
  end

endmodule
