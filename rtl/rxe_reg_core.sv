// Core side of the register port. When the synchronized request level is high
// and the unit is idle, it copies address, direction and write data from the
// register port's holding flops and from then on works only from that copy.
// It then carries out the access, loads the read data and raises the done
// level, which falls again once the request level has fallen. A request whose
// level falls while it is carried out gets no done level.
module rxe_reg_core (
  input  logic              clk,
  input  logic              rst,

  // request from the register port domain
  input  logic              request_level,
  input  logic [15:2]       request_addr,
  input  logic              request_write,
  input  logic [31:0]       request_wdata,
  output logic              done_level,
  output logic [31:0]       read_data,

  // counters; a write to 0x000C clears them with bit 0 and sets the freeze
  // bit, which stops their counting, to bit 1
  output logic [1:0]        counter_bank,
  output logic [2:0]        counter_index,
  input  logic [31:0]       counter_data,
  output logic              counter_clear,
  output logic              counter_freeze,

  // bytecode writes
  output logic [1:0]        bc_valid,
  output logic [8:0]        bc_addr,
  output logic [63:0]       bc_data,
  input  logic [1:0]        bc_ready
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN,
    DONE
  } state_t;

  // Counter reads need the select registered here, the counter output
  // register and one more cycle of margin before the read data is loaded.
  // A bytecode write raised in START is taken by its pipe's next write bubble,
  // which comes within two cycles, so it has always been taken by then.
  localparam logic [1:0] RUN_CYCLES = 2'd2;

  // After a core reset the unit takes no request for 32 cycles, which is
  // longer than the register port needs to see the done level fall. A done
  // level cut short by the reset is then either seen, with the old read data
  // still stable, or not seen at all, and the request is carried out again.
  localparam logic [4:0] HOLD_CYCLES = 5'd31;

  logic        request;
  state_t      state;
  logic [1:0]  delay;
  logic        torn;
  logic [4:0]  hold;

  logic [15:2] command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic [31:0] scratch;
  logic [31:0] staged;

  rxe_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request)
  );

  // address decode
  logic is_scratch;
  logic is_clear;
  logic is_counter;
  logic is_code;
  logic counter_in_range;

  assign is_scratch = (command_addr == 14'h0002);
  assign is_clear = (command_addr == 14'h0003);
  assign counter_in_range = command_addr[7] ? (~command_addr[6] & (command_addr[5:2] < 4'd3)) : (command_addr[5:2] < 4'd6);
  assign is_counter = (command_addr[15:9] == 7'd0) & command_addr[8] & counter_in_range;
  assign is_code = (command_addr[15:14] == 2'd0) & (command_addr[13:12] != 2'd0);

  assign counter_bank = command_addr[7:6];
  assign counter_index = command_addr[4:2];

  // request copy
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request && (hold == 5'd0)) begin
      command_addr <= request_addr;
      command_write <= request_write;
      command_wdata <= request_wdata;
    end
  end

  // staged low half of a bytecode word, kept through reset
  always_ff @(posedge clk) begin
    if ((state == START) && command_write && is_code && !command_addr[2]) begin
      staged <= command_wdata;
    end
  end

  assign bc_addr = command_addr[11:3];
  assign bc_data = {command_wdata, staged};

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!command_write) begin
      if (is_scratch) begin
        read_value = scratch;
      end else if (is_counter) begin
        read_value = counter_data;
      end else if (is_clear) begin
        read_value = {30'd0, counter_freeze, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == RUN) && (delay == 2'd0)) begin
      read_data <= read_value;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      delay <= 2'd0;
      torn <= 1'b0;
      hold <= HOLD_CYCLES;
      done_level <= 1'b0;
      bc_valid <= 2'b00;
      counter_clear <= 1'b0;
      counter_freeze <= 1'b0;
      scratch <= '0;
    end else begin
      counter_clear <= 1'b0;
      bc_valid <= bc_valid & ~bc_ready;
      if (hold != 5'd0) begin
        hold <= hold - 5'd1;
      end
      case (state)
        IDLE: begin
          if (request && (hold == 5'd0)) begin
            state <= START;
          end
        end
        START: begin
          state <= RUN;
          delay <= RUN_CYCLES;
          torn <= ~request;
          if (command_write && is_scratch) begin
            scratch <= command_wdata;
          end
          if (command_write && is_clear) begin
            counter_clear <= command_wdata[0];
            counter_freeze <= command_wdata[1];
          end
          if (command_write && is_code && command_addr[2]) begin
            bc_valid <= command_addr[13:12];
          end
        end
        RUN: begin
          torn <= torn | ~request;
          if (delay != 2'd0) begin
            delay <= delay - 2'd1;
          end else if (torn || !request) begin
            state <= IDLE;
          end else begin
            state <= DONE;
            done_level <= 1'b1;
          end
        end
        DONE: begin
          if (!request) begin
            state <= IDLE;
            done_level <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
