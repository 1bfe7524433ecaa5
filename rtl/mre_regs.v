// Register port on the configuration clock with the command handshake to the core.
module mre_regs #(
  parameter READS = 5
) (
  input                     clk,
  input                     rst,
  input                     sync_reset,

  // access port
  input                     cfg_req,
  input                     cfg_we,
  input  [7:0]              cfg_addr,
  input  [31:0]             cfg_wdata,
  output reg                ack,
  output reg [31:0]         rdata,

  // command to the core
  output reg                request,
  output reg [1:0]          command_operation,
  output reg [2:0]          command_reads,
  output reg [7:0]          command_threshold,
  output reg [2:0]          command_fraction,

  // core state and results
  input                     core_reset,
  input                     core_acknowledge,
  input                     core_accepted,
  input                     core_done,
  input  [READS*13-1:0]     core_counts,
  input  [READS-1:0]        core_started,
  input  [READS-1:0]        core_overflow,
  input                     core_bad_index,
  input                     core_unstarted,
  input  [READS*9-1:0]      core_masked,
  input  [255:0]            core_segmap,
  input  [31:0]             core_cycles,
  input  [19:0]             core_bist_fail
);

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_COMMAND = 8'h01;
  localparam [7:0] ADDRESS_STATUS = 8'h02;
  localparam [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam [7:0] ADDRESS_CYCLES = 8'h04;
  localparam [7:0] ADDRESS_BIST_FAIL = 8'h05;
  localparam [7:0] ADDRESS_CAPTURE = 8'h06;

  localparam [1:0] OPERATION_START = 2'd1;
  localparam [1:0] OPERATION_BIST = 2'd2;

  localparam [1:0] HANDSHAKE_IDLE = 2'd0;
  localparam [1:0] HANDSHAKE_REQUEST = 2'd1;
  localparam [1:0] HANDSHAKE_RELEASE = 2'd2;

  localparam [31:0] IDENTITY = 32'h4D524500 + READS;

  integer read;

  // registers
  reg [7:0]  threshold;
  reg [2:0]  fraction;
  reg        status_busy;
  reg        status_done;
  reg        status_refused;
  reg        status_aborted;
  reg        status_bist_pass;
  reg [2:0]  status_reads;
  reg        status_last_bist;

  // handshake
  reg [1:0]  handshake;
  reg        send;
  reg        outstanding;
  reg        done_seen_low;
  reg        reset_late;                  // reset_seen one edge later

  // result copies
  reg [12:0] count_copy [0:READS-1];
  reg [8:0]  masked_copy [0:READS-1];
  reg [READS-1:0] started_copy;
  reg [READS-1:0] overflow_copy;
  reg        bad_index_copy;
  reg        unstarted_copy;
  reg [255:0] segmap_copy;
  reg [31:0] cycles_copy;
  reg [19:0] bist_fail_copy;

  reg [31:0] read_value;
  reg [31:0] capture_value;

  wire reset_seen;
  wire acknowledge_seen;
  wire done_seen;
  wire access;
  wire write;
  wire command_write;
  wire command_known;
  wire command_clear;
  wire command_send;
  wire answer;
  wire refusal;
  wire finish;
  wire abort;

  // SYNCHRONIZERS
  mre_sync #(
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk (clk),
    .rst (sync_reset),
    .d   (core_reset),
    .q   (reset_seen)
  );

  mre_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk (clk),
    .rst (sync_reset),
    .d   (core_acknowledge),
    .q   (acknowledge_seen)
  );

  mre_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk (clk),
    .rst (sync_reset),
    .d   (core_done),
    .q   (done_seen)
  );

  // ACCESS
  assign access = cfg_req & ~ack;
  assign write = access & cfg_we;
  assign command_write = write & (cfg_addr == ADDRESS_COMMAND);
  assign command_known = (cfg_wdata[1:0] == OPERATION_START) | (cfg_wdata[1:0] == OPERATION_BIST);

  always @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= access;
    end
  end

  // THRESHOLD
  always @(posedge clk) begin
    if (rst) begin
      threshold <= 8'h0C;
      fraction <= 3'd4;
    end else if (write & (cfg_addr == ADDRESS_THRESHOLD)) begin
      threshold <= cfg_wdata[7:0];
      fraction <= cfg_wdata[10:8];
    end
  end

  // COMMAND HANDSHAKE
  // The command words stay as written until the next accepted COMMAND write,
  // which cannot come while the request is high.
  assign command_clear = command_write & command_known;
  assign command_send = command_clear & ~status_busy & ~reset_seen;
  assign answer = (handshake == HANDSHAKE_REQUEST) & acknowledge_seen & ~reset_seen;
  assign refusal = answer & ~core_accepted;
  // The core's done level may rise up to one clk_core cycle after its reset
  // level and is then held through the reset, so an abort waits one more edge
  // for it, and an end seen by then wins.
  assign finish = outstanding & done_seen_low & done_seen;
  assign abort = status_busy & reset_late & ~finish;

  always @(posedge clk) begin
    if (sync_reset) begin
      reset_late <= 1'b1;
    end else begin
      reset_late <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      command_operation <= 2'd0;
      command_reads <= 3'd0;
      command_threshold <= 8'd0;
      command_fraction <= 3'd0;
    end else if (command_send) begin
      command_operation <= cfg_wdata[1:0];
      command_reads <= cfg_wdata[6:4];
      command_threshold <= threshold;
      command_fraction <= fraction;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      handshake <= HANDSHAKE_IDLE;
      request <= 1'b0;
      send <= 1'b0;
      outstanding <= 1'b0;
      done_seen_low <= 1'b0;
    end else if (reset_seen) begin
      handshake <= HANDSHAKE_IDLE;
      request <= 1'b0;
      send <= 1'b0;
      if (reset_late | finish) begin
        outstanding <= 1'b0;
      end
      if (reset_late) begin
        done_seen_low <= 1'b0;
      end else if (!done_seen) begin
        done_seen_low <= 1'b1;
      end
    end else begin
      if (command_send) begin
        send <= 1'b1;
      end
      case (handshake)
        HANDSHAKE_IDLE: begin
          if (send & ~acknowledge_seen) begin
            handshake <= HANDSHAKE_REQUEST;
            request <= 1'b1;
            send <= 1'b0;
            done_seen_low <= 1'b0;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (acknowledge_seen) begin
            handshake <= HANDSHAKE_RELEASE;
            request <= 1'b0;
            outstanding <= core_accepted;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            handshake <= HANDSHAKE_IDLE;
          end
        end
      endcase
      if (!done_seen) begin
        done_seen_low <= 1'b1;
      end
      if (finish) begin
        outstanding <= 1'b0;
      end
    end
  end

  // STATUS
  // A COMMAND write is taken as coming before any handshake or completion
  // event of the same edge, so no event is lost to it.
  always @(posedge clk) begin
    if (rst) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_refused <= 1'b0;
      status_aborted <= 1'b0;
      status_bist_pass <= 1'b0;
      status_reads <= 3'd0;
      status_last_bist <= 1'b0;
    end else begin
      if (command_send) begin
        status_busy <= 1'b1;
      end else if (abort | refusal | finish) begin
        status_busy <= 1'b0;
      end
      status_done <= finish | (status_done & ~command_clear);
      status_aborted <= abort | (status_aborted & ~command_clear);
      status_refused <= (command_clear & ~command_send) | refusal | (status_refused & ~command_clear);
      status_bist_pass <= (finish & status_last_bist & ~|core_bist_fail) | (status_bist_pass & ~command_clear);
      if (answer & core_accepted) begin
        status_last_bist <= command_operation == OPERATION_BIST;
        if (command_operation == OPERATION_START) begin
          status_reads <= command_reads;
        end
      end
    end
  end

  // RESULT COPIES
  always @(posedge clk) begin
    if (rst) begin
      for (read = 0; read < READS; read = read + 1) begin
        count_copy[read] <= 13'd0;
        masked_copy[read] <= 9'd0;
      end
      started_copy <= {READS{1'b0}};
      overflow_copy <= {READS{1'b0}};
      bad_index_copy <= 1'b0;
      unstarted_copy <= 1'b0;
      segmap_copy <= 256'd0;
      cycles_copy <= 32'd0;
    end else if (finish & ~status_last_bist) begin
      for (read = 0; read < READS; read = read + 1) begin
        count_copy[read] <= core_counts[13*read+:13];
        masked_copy[read] <= core_masked[9*read+:9];
      end
      started_copy <= core_started;
      overflow_copy <= core_overflow;
      bad_index_copy <= core_bad_index;
      unstarted_copy <= core_unstarted;
      segmap_copy <= core_segmap;
      cycles_copy <= core_cycles;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bist_fail_copy <= 20'd0;
    end else if (finish & status_last_bist) begin
      bist_fail_copy <= core_bist_fail;
    end
  end

  // READ DATA
  always @(*) begin
    capture_value = 32'd0;
    capture_value[READS-1:0] = started_copy;
    capture_value[READS+7:8] = overflow_copy;
    capture_value[16] = bad_index_copy;
    capture_value[17] = unstarted_copy;
  end

  always @(*) begin
    read_value = 32'd0;
    case (cfg_addr)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_STATUS: read_value = {19'd0, status_last_bist, 1'b0, status_reads, 2'd0, reset_seen, status_bist_pass, status_aborted, status_refused, status_done, status_busy};
      ADDRESS_THRESHOLD: read_value = {21'd0, fraction, threshold};
      ADDRESS_CYCLES: read_value = cycles_copy;
      ADDRESS_BIST_FAIL: read_value = {12'd0, bist_fail_copy};
      ADDRESS_CAPTURE: read_value = capture_value;
      default: begin
        if ((cfg_addr[7:3] == 5'b00001) & (cfg_addr[2:0] < READS)) begin
          read_value = {19'd0, count_copy[cfg_addr[2:0]]};
        end
        if ((cfg_addr[7:3] == 5'b00010) & (cfg_addr[2:0] < READS)) begin
          read_value = {23'd0, masked_copy[cfg_addr[2:0]]};
        end
        if (cfg_addr[7:3] == 5'b00100) begin
          read_value = segmap_copy[32*cfg_addr[2:0]+:32];
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (access & ~cfg_we) begin
      rdata <= read_value;
    end
  end

endmodule
