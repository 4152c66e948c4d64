module ahb_registers
  import zorilla_pkg::*;
(
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         core_in_reset,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  output logic         access_request,
  output logic [3:0]   access_index,
  output logic         access_write,
  output logic [BANKS-1:0] access_write_data,
  input  logic         access_acknowledge,
  input  logic [31:0]  access_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ERROR_FIRST,
    CORE_DATA,
    CORE_WAIT
  } state_t;

  state_t       state;
  logic         ready_held;
  logic         error_held;
  logic         acknowledge_seen;
  logic [1:0]   quiet_cycles;
  logic         transfer;
  logic [9:0]   word;
  logic         legal;
  logic         local_register;
  logic [31:0]  local_read_data;

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_seen)
  );

  // address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign word = haddr[11:2];
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (word <= 10'(REG_COMPLETIONS));
  assign local_register = (word == 10'(REG_ID)) | (word == 10'(REG_STATUS));
  assign local_read_data = (word == 10'(REG_STATUS)) ? {31'd0, core_in_reset} : BLOCK_ID;

  // A register reset can cut a handshake short and leave an acknowledge on
  // its way back through the synchronizer. A new request waits until the
  // acknowledge has been low for three cycles, so it never meets that one.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (acknowledge_seen) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  // transfer state
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_held <= 1'b1;
      error_held <= 1'b0;
      hrdata <= '0;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ready_held <= 1'b1;
          error_held <= 1'b0;
          if (transfer) begin
            if (~legal | (~local_register & core_in_reset)) begin
              state <= ERROR_FIRST;
              ready_held <= 1'b0;
              error_held <= 1'b1;
            end else if (local_register) begin
              hrdata <= hwrite ? 32'd0 : local_read_data;
            end else begin
              state <= CORE_DATA;
              ready_held <= 1'b0;
            end
          end
        end
        ERROR_FIRST: begin
          state <= IDLE;
          ready_held <= 1'b1;
        end
        CORE_DATA: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            error_held <= 1'b1;
          end else begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            error_held <= 1'b1;
            access_request <= 1'b0;
          end else if (access_request & acknowledge_seen) begin
            state <= IDLE;
            ready_held <= 1'b1;
            access_request <= 1'b0;
            hrdata <= access_write ? 32'd0 : access_read_data;
          end else if (~access_request & (quiet_cycles == 2'd3)) begin
            access_request <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held for the core while the request is up
  always_ff @(posedge hclk) begin
    if ((state == IDLE) & transfer) begin
      access_index <= word[3:0];
      access_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == CORE_DATA) begin
      access_write_data <= hwdata[BANKS-1:0];
    end
  end

  // outputs rest while the register reset is asserted
  assign hreadyout = ready_held | ~rst_n;
  assign hresp = error_held & rst_n;

endmodule
