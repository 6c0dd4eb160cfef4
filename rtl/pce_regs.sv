// ----------------------------------------------------------------------------
// pce_regs.sv : core registers and partition configuration bus
// ----------------------------------------------------------------------------
module pce_regs
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // request from the APB bridge, held while request is high
  input  logic                   request,
  input  logic                   bridge_reset_n,
  input  logic                   request_write,
  input  logic [9:0]             request_address,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge,
  output logic [31:0]            response_rdata,
  output logic                   response_error,

  // estimator control
  output logic                   enable,
  output logic                   restart,
  output logic [2:0]             tone_x,
  output logic [2:0]             tone_y,

  // pilot read port, shared with the coefficient path
  input  logic                   pilot_read_active,
  input  logic [4:0]             pilot_read_index,
  output logic [31:0]            pilot_read_data,

  // status
  input  logic                   full,
  input  logic                   skew_event,
  input  logic                   streaming,
  input  logic [15:0]            windows,
  input  logic [15:0]            late,
  input  logic [15:0]            tables,

  // partition configuration bus
  output logic [LANES-1:0]       cfg_valid,
  output logic                   cfg_write,
  output logic [5:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [LANES-1:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h5043_4501;
  localparam logic [31:0] PILOT_RESET  = 32'h0100_0000;
  localparam logic [2:0]  TONE_X_RESET = 3'd1;
  localparam logic [2:0]  TONE_Y_RESET = 3'd3;

  // The partition shows read data from the third cycle after cfg_valid at its
  // pin, and the top registers it on entry. The wait below captures it one
  // cycle later than that, and every access waits the same, so a write has
  // taken effect in the partition before the acknowledge.
  localparam logic [2:0]  CONFIG_WAIT  = 3'd5;

  // word addresses
  localparam logic [9:0]  WORD_CTRL    = 10'h000;
  localparam logic [9:0]  WORD_STATUS  = 10'h001;
  localparam logic [9:0]  WORD_TONE    = 10'h002;
  localparam logic [9:0]  WORD_WINDOWS = 10'h003;
  localparam logic [9:0]  WORD_LATE    = 10'h004;
  localparam logic [9:0]  WORD_TABLES  = 10'h005;
  localparam logic [9:0]  WORD_ID      = 10'h006;
  localparam logic [4:0]  BLOCK_PILOT  = 5'b00010;
  localparam logic [4:0]  BLOCK_RECIP  = 5'b00100;
  localparam logic [4:0]  BLOCK_EXP    = 5'b00101;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    CONFIGURE,
    RESPOND
  } state_t;

  state_t state;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================
  // After a core reset no request is served until the bridge's copy of the
  // reset has been seen low and then high, and the request low. The core
  // leaves a short reset tens of ns before the bridge sees it, and a request
  // raised in that gap would otherwise be performed and answered with an error.
  // Only a low seen after the core's own reset counts, since a low still on
  // its way from an earlier reset can be followed by that reset's release.
  // The copy stays low until the fourth pclk edge after rst_n rises, far
  // longer than the core takes to leave its reset, so that low is seen.
  logic request_sync;
  logic bridge_reset_sync_n;
  logic bridge_reset_seen;
  logic armed;

  pce_sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  pce_sync_bit u_bridge_reset_sync (
    .clk      (clk),
    .data_in  (bridge_reset_n),
    .data_out (bridge_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      bridge_reset_seen <= 1'b0;
    else if (!bridge_reset_sync_n)
      bridge_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      armed <= 1'b0;
    else if (bridge_reset_seen && bridge_reset_sync_n && !request_sync)
      armed <= 1'b1;
  end

  // ==========================================================================
  // Partition read data input register
  // ==========================================================================
  logic [LANES-1:0][31:0] cfg_rdata_entry;

  always_ff @(posedge clk) begin
    cfg_rdata_entry <= cfg_rdata;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic        select_ctrl;
  logic        select_status;
  logic        select_tone;
  logic        select_windows;
  logic        select_late;
  logic        select_tables;
  logic        select_id;
  logic        select_pilot;
  logic        select_recip;
  logic        select_exp;
  logic        access_write;
  logic        access_error;
  logic [4:0]  access_index;
  logic [31:0] access_wdata;
  logic        request_taken;
  logic        read_only;
  logic        locked;
  logic        mapped;

  assign read_only = select_windows | select_late | select_tables | select_id;
  assign locked    = select_tone | select_pilot | select_recip | select_exp;
  assign mapped    = select_ctrl | select_status | locked | read_only;

  // The request fields cross from the APB domain. They are held while the
  // request is high and are taken only on the synchronized request.
  assign request_taken = state == IDLE && request_sync && armed;

  always_ff @(posedge clk) begin
    if (request_taken) begin
      select_ctrl    <= request_address == WORD_CTRL;
      select_status  <= request_address == WORD_STATUS;
      select_tone    <= request_address == WORD_TONE;
      select_windows <= request_address == WORD_WINDOWS;
      select_late    <= request_address == WORD_LATE;
      select_tables  <= request_address == WORD_TABLES;
      select_id      <= request_address == WORD_ID;
      select_pilot   <= request_address[9:5] == BLOCK_PILOT;
      select_recip   <= request_address[9:5] == BLOCK_RECIP;
      select_exp     <= request_address[9:5] == BLOCK_EXP;
      access_write   <= request_write;
      access_index   <= request_address[4:0];
      access_wdata   <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE)
      access_error <= !mapped || (access_write && (read_only || (locked && enable)));
  end

  // ==========================================================================
  // Local read mux
  // ==========================================================================
  logic [4:0]  pilot_index;
  logic [31:0] pilot [32];
  logic        skew;
  logic [31:0] local_rdata;

  assign pilot_index     = pilot_read_active ? pilot_read_index : access_index;
  assign pilot_read_data = pilot[pilot_index];

  always_comb begin
    local_rdata = '0;
    if (select_ctrl)
      local_rdata[0] = enable;
    if (select_status)
      local_rdata[3:0] = {streaming, skew, full, enable};
    if (select_tone)
      local_rdata[6:0] = {tone_y, 1'b0, tone_x};
    if (select_windows)
      local_rdata[15:0] = windows;
    if (select_late)
      local_rdata[15:0] = late;
    if (select_tables)
      local_rdata[15:0] = tables;
    if (select_id)
      local_rdata = ID_VALUE;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  logic [2:0] config_count;
  logic       write_pilot;
  logic       clear_skew;

  assign write_pilot = state == EXECUTE && !access_error && access_write && select_pilot;
  assign clear_skew  = state == EXECUTE && !access_error && access_write && select_status
                       && access_wdata[2];

  // The response fields hold through a core reset. The bridge sees that reset
  // some pclk edges late and can still take an acknowledge raised before it,
  // so the data that goes with that acknowledge must stay.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= IDLE;
      acknowledge    <= 1'b0;
      enable         <= 1'b0;
      restart        <= 1'b0;
      tone_x         <= TONE_X_RESET;
      tone_y         <= TONE_Y_RESET;
      cfg_valid      <= '0;
      config_count   <= '0;
    end
    else begin
      restart   <= 1'b0;
      cfg_valid <= '0;

      case (state)
        IDLE: begin
          if (request_taken)
            state <= DECODE;
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          response_rdata <= '0;
          response_error <= access_error;
          config_count   <= CONFIG_WAIT;
          if (access_error) begin
            acknowledge <= 1'b1;
            state       <= RESPOND;
          end
          else if (access_write && select_ctrl) begin
            enable    <= access_wdata[0];
            restart   <= access_wdata[0] && !enable;
            cfg_valid <= '1;
            state     <= CONFIGURE;
          end
          else if (access_write && select_tone) begin
            tone_x    <= access_wdata[2:0];
            tone_y    <= access_wdata[6:4];
            cfg_valid <= '1;
            state     <= CONFIGURE;
          end
          else if (select_recip || select_exp) begin
            cfg_valid[access_index[4:3]] <= 1'b1;
            state                        <= CONFIGURE;
          end
          else if (!access_write && select_pilot) begin
            if (!pilot_read_active) begin
              response_rdata <= pilot_read_data;
              acknowledge    <= 1'b1;
              state          <= RESPOND;
            end
          end
          else begin
            if (!access_write)
              response_rdata <= local_rdata;
            acknowledge <= 1'b1;
            state       <= RESPOND;
          end
        end

        CONFIGURE: begin
          if (config_count == '0) begin
            if (!access_write)
              response_rdata <= cfg_rdata_entry[access_index[4:3]];
            acknowledge <= 1'b1;
            state       <= RESPOND;
          end
          else
            config_count <= config_count - 3'd1;
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration bus fields
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      cfg_write <= access_write;
      if (select_ctrl) begin
        cfg_addr  <= CFG_CTRL;
        cfg_wdata <= {31'd0, access_wdata[0]};
      end
      else if (select_tone) begin
        cfg_addr  <= CFG_TONE;
        cfg_wdata <= {25'd0, access_wdata[6:4], 1'b0, access_wdata[2:0]};
      end
      else if (select_exp) begin
        cfg_addr  <= {CFG_RECIP_EXP[5:3], access_index[2:0]};
        cfg_wdata <= {28'd0, access_wdata[3:0]};
      end
      else begin
        cfg_addr  <= {CFG_RECIP[5:3], access_index[2:0]};
        cfg_wdata <= access_wdata;
      end
    end
  end

  // ==========================================================================
  // Pilots and sticky status
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (!reset_n)
        pilot[e] <= PILOT_RESET;
      else if (write_pilot && access_index == 5'(e))
        pilot[e] <= access_wdata;
    end
  end

  // A window-set skew in the same cycle as a clear wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (!reset_n)
      skew <= 1'b0;
    else if (skew_event)
      skew <= 1'b1;
    else if (clear_skew)
      skew <= 1'b0;
  end

endmodule
