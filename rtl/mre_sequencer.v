// Command handshake, pass sequencing, output credits and run results.
module mre_sequencer #(
  parameter READS = 5
) (
  input                      clk,
  input                      rst,
  input                      sync_reset,

  // command handshake
  input                      request,
  input  [1:0]               command_operation,
  input  [2:0]               command_reads,
  input  [7:0]               command_threshold,
  input  [2:0]               command_fraction,
  input                      partner_reset,
  output reg                 acknowledge,
  output reg                 accepted,
  output reg                 done,
  output reg                 busy,

  // capture
  input                      capture_busy,
  input  [READS*13-1:0]      capture_counts,
  input  [READS-1:0]         capture_started,
  input  [READS-1:0]         capture_overflow,
  input                      capture_bad_index,
  input                      capture_unstarted,
  output reg                 capture_clear,
  output reg                 flags_clear,

  // results
  output reg [READS*13-1:0]  result_counts,
  output reg [READS-1:0]     result_started,
  output reg [READS-1:0]     result_overflow,
  output reg                 result_bad_index,
  output reg                 result_unstarted,
  output [READS*9-1:0]       result_masked,
  output reg [255:0]         result_segmap,
  output [31:0]              result_cycles,

  // read slices
  output reg [2:0]           run_n,
  output reg                 seq_read,
  output reg                 seq_pass2,
  output reg                 seq_clear,
  output reg                 seq_step,
  output reg                 seq_pf,
  output reg [7:0]           seq_pf_seg,
  output reg [7:0]           ta_threshold,
  output reg [2:0]           drop_fraction,
  input  [READS-1:0]         est_busy,
  input  [READS-1:0]         seg_done,
  input  [READS*8-1:0]       seg_index,
  input  [READS-1:0]         seg_masked,

  // output FIFO
  input                      popped,

  // memory BIST
  output reg                 bist_start,
  input                      bist_done,

  // clock gate windows
  output reg                 pass1_active,
  output reg                 pass2_active
);

  localparam [1:0] OPERATION_START = 2'd1;
  localparam [1:0] OPERATION_BIST = 2'd2;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DRAIN = 3'd1;
  localparam [2:0] STATE_BIST = 3'd2;
  localparam [2:0] STATE_FIRST = 3'd3;
  localparam [2:0] STATE_SETTLE = 3'd4;
  localparam [2:0] STATE_PREFETCH = 3'd5;
  localparam [2:0] STATE_SECOND = 3'd6;
  localparam [2:0] STATE_FLUSH = 3'd7;

  localparam [4:0] CREDITS = 5'd24;
  localparam [3:0] SETTLE_CYCLES = 4'd12;
  localparam [3:0] PREFETCH_CYCLES = 4'd3;

  integer read;
  integer segment_bit;

  reg [2:0]  state;
  reg        run_bist;
  reg        reset_before;                // rst at the previous edge
  reg        seen_low;
  reg        deciding;
  reg [3:0]  wait_count;
  reg [4:0]  position;
  reg [7:0]  segment;
  reg [4:0]  credits;
  reg [12:0] taken;
  reg [8:0]  masked [0:READS-1];
  reg [READS-1:0]   est_busy_seen;
  reg [READS-1:0]   mark;
  reg [READS*8-1:0] mark_index;

  wire request_sync;
  wire partner_sync;
  wire take;
  wire start_ok;
  wire bist_ok;
  wire grant;
  wire last_word;
  wire issue;
  wire last_taken;
  wire finish;

  // HANDSHAKE
  mre_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (sync_reset),
    .d   (request),
    .q   (request_sync)
  );

  mre_sync #(
    .RESET_VALUE (1'b1)
  ) u_partner_sync (
    .clk (clk),
    .rst (sync_reset),
    .d   (partner_reset),
    .q   (partner_sync)
  );

  assign take = request_sync & seen_low & ~partner_sync & ~deciding & ~acknowledge;
  assign start_ok = (command_operation == OPERATION_START) & (command_reads != 3'd0) & (command_reads <= READS);
  assign bist_ok = command_operation == OPERATION_BIST;
  assign grant = take & ~busy & (start_ok | bist_ok);

  always @(posedge clk) begin
    if (rst) begin
      seen_low <= 1'b0;
      deciding <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      seen_low <= ~partner_sync & ((seen_low & ~take) | ~request_sync);
      deciding <= take;
      acknowledge <= ~partner_sync & (deciding | (acknowledge & request_sync));
    end
  end

  // The accepted bit and the results below carry no reset. After a core
  // reset the register port can still see a stale synchronized acknowledge
  // or done for two of its cycles, and must then sample the old values.
  always @(posedge clk) begin
    if (take) begin
      accepted <= grant;
    end
  end

  // COMMAND WORDS
  always @(posedge clk) begin
    if (rst) begin
      run_bist <= 1'b0;
      run_n <= 3'd0;
      ta_threshold <= 8'd0;
      drop_fraction <= 3'd0;
    end else if (grant) begin
      run_bist <= bist_ok;
      if (start_ok) begin
        run_n <= command_reads;
        ta_threshold <= command_threshold;
        drop_fraction <= command_fraction;
      end
    end
  end

  // RUN CONTROL
  assign last_word = (segment == 8'd255) & (position == 5'd23);
  assign issue = (state == STATE_SECOND) & (credits != 5'd0);
  assign last_taken = popped & (taken == 13'd6143);
  assign finish = ((state == STATE_FLUSH) & last_taken) | ((state == STATE_BIST) & bist_done);

  // A core reset keeps the done level, so that the register port still sees
  // a run or BIST that ended before the units entered reset. The level falls
  // at the first edge after the reset instead.
  always @(posedge clk) begin
    reset_before <= rst;
  end

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      wait_count <= 4'd0;
      capture_clear <= 1'b0;
      flags_clear <= 1'b0;
      bist_start <= 1'b0;
      seq_read <= 1'b0;
      seq_pass2 <= 1'b0;
      seq_clear <= 1'b0;
      seq_step <= 1'b0;
      seq_pf <= 1'b0;
      pass1_active <= 1'b0;
      pass2_active <= 1'b0;
    end else begin
      if (reset_before) begin
        done <= 1'b0;
      end
      capture_clear <= 1'b0;
      flags_clear <= 1'b0;
      bist_start <= 1'b0;
      seq_clear <= 1'b0;
      seq_step <= 1'b0;
      seq_pf <= 1'b0;
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (grant) begin
            state <= STATE_DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (!capture_busy) begin
            if (run_bist) begin
              state <= STATE_BIST;
              capture_clear <= 1'b1;
              bist_start <= 1'b1;
            end else begin
              state <= STATE_FIRST;
              flags_clear <= 1'b1;
              seq_read <= 1'b1;
              seq_clear <= 1'b1;
              pass1_active <= 1'b1;
            end
          end
        end
        STATE_BIST: begin
          if (finish) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        STATE_FIRST: begin
          seq_step <= 1'b1;
          if (last_word) begin
            state <= STATE_SETTLE;
            wait_count <= SETTLE_CYCLES;
          end
        end
        STATE_SETTLE: begin
          if ((wait_count == 4'd0) & ~|est_busy_seen) begin
            state <= STATE_PREFETCH;
            wait_count <= PREFETCH_CYCLES;
            seq_pass2 <= 1'b1;
            seq_clear <= 1'b1;
            pass1_active <= 1'b0;
            pass2_active <= 1'b1;
          end
        end
        STATE_PREFETCH: begin
          seq_pf <= wait_count == PREFETCH_CYCLES;
          if (wait_count == 4'd1) begin
            state <= STATE_SECOND;
          end
        end
        STATE_SECOND: begin
          seq_step <= issue;
          seq_pf <= issue & (position == 5'd12) & (segment != 8'd255);
          if (issue & last_word) begin
            state <= STATE_FLUSH;
          end
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            seq_read <= 1'b0;
            seq_pass2 <= 1'b0;
            pass2_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // WORD POSITION
  always @(posedge clk) begin
    if (rst | (state == STATE_DRAIN) | (state == STATE_SETTLE)) begin
      position <= 5'd0;
      segment <= 8'd0;
    end else if ((state == STATE_FIRST) | issue) begin
      position <= (position == 5'd23) ? 5'd0 : position + 1'b1;
      if (position == 5'd23) begin
        segment <= segment + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      seq_pf_seg <= 8'd0;
    end else if (state == STATE_PREFETCH) begin
      seq_pf_seg <= 8'd0;
    end else if (issue) begin
      seq_pf_seg <= segment + 1'b1;
    end
  end

  // OUTPUT CREDITS
  always @(posedge clk) begin
    if (rst | (state == STATE_PREFETCH)) begin
      credits <= CREDITS;
      taken <= 13'd0;
    end else begin
      credits <= credits - {4'd0, issue} + {4'd0, popped};
      if (popped) begin
        taken <= taken + 1'b1;
      end
    end
  end

  // ESTIMATOR IDLE
  always @(posedge clk) begin
    if (rst) begin
      est_busy_seen <= {READS{1'b0}};
    end else begin
      est_busy_seen <= est_busy;
    end
  end

  // COUNT AND FLAG COPIES
  always @(posedge clk) begin
    if ((state == STATE_DRAIN) & ~capture_busy & ~run_bist) begin
      result_counts <= capture_counts;
      result_started <= capture_started;
      result_overflow <= capture_overflow;
      result_bad_index <= capture_bad_index;
      result_unstarted <= capture_unstarted;
    end
  end

  // CYCLE COUNT
  // The upper half takes the carry of the lower half one cycle late, through
  // a register. The last carry lands on the edge at which done rises.
  reg [15:0] cycles_low;
  reg [15:0] cycles_high;
  reg        cycles_carry;

  always @(posedge clk) begin
    if (grant) begin
      cycles_low <= 16'd0;
      cycles_carry <= 1'b0;
    end else if (busy & ~finish) begin
      cycles_low <= cycles_low + 1'b1;
      cycles_carry <= cycles_low == 16'hFFFF;
    end else begin
      cycles_carry <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (grant) begin
      cycles_high <= 16'd0;
    end else if (cycles_carry) begin
      cycles_high <= cycles_high + 1'b1;
    end
  end

  assign result_cycles = {cycles_high, cycles_low};

  // MASKED SEGMENTS
  always @(posedge clk) begin
    if (rst) begin
      mark <= {READS{1'b0}};
    end else begin
      mark <= seg_done & seg_masked;
    end
  end

  always @(posedge clk) begin
    mark_index <= seg_index;
  end

  always @(posedge clk) begin
    for (read = 0; read < READS; read = read + 1) begin
      if (grant & start_ok) begin
        masked[read] <= 9'd0;
      end else if (mark[read]) begin
        masked[read] <= masked[read] + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (grant & start_ok) begin
      result_segmap <= 256'd0;
    end else begin
      for (segment_bit = 0; segment_bit < 256; segment_bit = segment_bit + 1) begin
        for (read = 0; read < READS; read = read + 1) begin
          if (mark[read] & (mark_index[8*read+:8] == segment_bit[7:0])) begin
            result_segmap[segment_bit] <= 1'b1;
          end
        end
      end
    end
  end

  genvar index;

  generate
    for (index = 0; index < READS; index = index + 1) begin : g_masked
      assign result_masked[9*index+8:9*index] = masked[index];
    end
  endgenerate

endmodule
