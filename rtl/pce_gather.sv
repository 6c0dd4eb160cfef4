// ----------------------------------------------------------------------------
// pce_gather.sv : window sets, estimate requests and matrix writes
// ----------------------------------------------------------------------------
module pce_gather
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   enable,
  input  logic                   restart,

  // partitions
  input  logic [LANES-1:0]       win_done,
  output logic [LANES-1:0]       est_request,
  input  logic [LANES-1:0]       est_valid,
  input  logic [LANES-1:0][3:0]  est_index,
  // Each part of an estimate keeps only the bits that the matrix entry uses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][63:0] est_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // matrix register file
  output logic                   matrix_write_enable,
  output logic [5:0]             matrix_write_address,
  output logic [31:0]            matrix_write_data,
  output logic [6:0]             written_count,

  // loop
  output logic                   loop_start,
  input  logic                   loop_done,

  // status
  output logic [15:0]            windows,
  output logic                   full,
  output logic                   skew_event
);

  localparam logic [15:0] FIRST_SERVED = 16'(HISTORY_WINDOWS - 1);

  // ==========================================================================
  // Partition input registers
  // ==========================================================================
  logic [LANES-1:0]       win_done_entry;
  logic [LANES-1:0]       est_valid_entry;
  logic [LANES-1:0][3:0]  est_index_entry;
  logic [LANES-1:0][43:0] est_data_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_done_entry  <= '0;
      est_valid_entry <= '0;
    end
    else begin
      win_done_entry  <= win_done;
      est_valid_entry <= est_valid;
    end
  end

  always_ff @(posedge clk) begin
    est_index_entry <= est_index;
    for (int p = 0; p < LANES; p++)
      est_data_entry[p] <= {est_data[p][63:42], est_data[p][31:10]};
  end

  // ==========================================================================
  // Window sets
  // ==========================================================================
  // Each lane counts the windows it has closed ahead of the set being formed,
  // so a lane may run up to 255 windows ahead of the slowest one. The count
  // wraps rather than saturates, so that it is exact again once the lanes
  // close their windows together.
  logic [LANES-1:0][7:0] pending;
  logic [LANES-1:0]      arrived;
  logic                  formed;
  logic                  aligned;
  logic                  serve;

  always_comb begin
    for (int p = 0; p < LANES; p++)
      arrived[p] = win_done_entry[p] || pending[p] != 8'd0;
  end

  assign formed  = enable && (&arrived);
  assign aligned = (&win_done_entry) && pending == '0;
  assign serve   = formed && (full || windows == FIRST_SERVED);

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      pending    <= '0;
      windows    <= '0;
      full       <= 1'b0;
      skew_event <= 1'b0;
    end
    else begin
      for (int p = 0; p < LANES; p++) begin
        if (!enable)
          pending[p] <= 8'd0;
        else if (win_done_entry[p] && !formed)
          pending[p] <= pending[p] + 8'd1;
        else if (!win_done_entry[p] && formed)
          pending[p] <= pending[p] - 8'd1;
      end
      skew_event <= formed && !aligned;
      if (formed)
        windows <= windows + 16'd1;
      if (formed && windows == FIRST_SERVED)
        full <= 1'b1;
    end
  end

  // ==========================================================================
  // Loop control
  // ==========================================================================
  // Sets formed while the loop is busy wait in serve_pending, up to three.
  // The loop stops at once when the estimator is disabled.
  logic [1:0] serve_pending;
  logic       loop_busy;
  logic       start_now;
  logic       requesting;
  logic [5:0] request_timer;

  assign start_now = enable && !loop_busy && (serve_pending != 2'd0 || serve);

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      serve_pending <= '0;
      loop_busy     <= 1'b0;
      loop_start    <= 1'b0;
      requesting    <= 1'b0;
      request_timer <= '0;
      est_request   <= '0;
    end
    else begin
      loop_start    <= start_now;
      if (serve && !start_now && serve_pending != 2'd3)
        serve_pending <= serve_pending + 2'd1;
      else if (!serve && start_now && serve_pending != 2'd0)
        serve_pending <= serve_pending - 2'd1;

      if (start_now)
        loop_busy <= 1'b1;
      else if (loop_done)
        loop_busy <= 1'b0;

      // The requests go out 16 cycles apart. All partitions answer with the
      // same fixed latency, so their runs of 16 estimates never overlap.
      est_request[0] <= start_now;
      for (int p = 1; p < LANES; p++)
        est_request[p] <= requesting && request_timer == 6'(16 * p);
      if (start_now) begin
        requesting    <= 1'b1;
        request_timer <= 6'd1;
      end
      else if (requesting) begin
        request_timer <= request_timer + 6'd1;
        if (request_timer == 6'(16 * (LANES - 1)))
          requesting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Matrix writes
  // ==========================================================================
  // The partitions answer in turn, so at most one estimate arrives per cycle
  // and the entries arrive in address order. The estimate is selected in one
  // cycle and saturated in the next, because the four entry registers lie
  // along the whole partition column.
  function automatic logic [15:0] matrix_entry(input logic [21:0] shifted);
    if (shifted[21:15] == {7{shifted[15]}})
      return shifted[15:0];
    else
      return {shifted[21], {15{!shifted[21]}}};
  endfunction

  logic [1:0]  source;
  logic        select_valid;
  logic [5:0]  select_address;
  logic [43:0] select_data;

  always_comb begin
    source = '0;
    for (int p = LANES - 1; p >= 0; p--)
      if (est_valid_entry[p])
        source = 2'(p);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      select_valid        <= 1'b0;
      matrix_write_enable <= 1'b0;
    end
    else begin
      select_valid        <= loop_busy && (|est_valid_entry);
      matrix_write_enable <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_address       <= {source, est_index_entry[source]};
    select_data          <= est_data_entry[source];
    matrix_write_address <= select_address;
    matrix_write_data    <= {matrix_entry(select_data[43:22]), matrix_entry(select_data[21:0])};
  end

  // The count rises at the edge where the register file takes the write.
  always_ff @(posedge clk) begin
    if (!reset_n || start_now)
      written_count <= '0;
    else if (matrix_write_enable)
      written_count <= written_count + 7'd1;
  end

endmodule
