module response_crossbar
  import zorilla_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [1:0]                        head_forward,
  input  queued_beat_t [1:0]                head,
  output logic [1:0]                        head_taken,

  output logic [BANKS-1:0]                  bank_beat_valid,
  output beat_header_t [BANKS-1:0]          bank_beat_header,
  output logic [BANKS-1:0][BEAT_WIDTH-1:0]  bank_beat_data
);

  logic [1:0][BANKS-1:0] wants;
  logic [BANKS-1:0]      contended;
  logic [BANKS-1:0]      winner;
  logic [BANKS-1:0]      granted;
  logic [BANKS-1:0]      locked;
  logic [BANKS-1:0]      locked_port;
  logic [BANKS-1:0]      priority_port;
  logic [1:0]            starts_data;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      starts_data[port] = head[port].header.data_kind & ~head[port].header.beat;
      for (int target = 0; target < BANKS; target++) begin
        wants[port][target] = head_forward[port] & (head[port].bank == target[1:0]);
      end
    end
  end

  // one beat per bank, and beat 1 of a data response keeps the bank that took beat 0
  always_comb begin
    for (int target = 0; target < BANKS; target++) begin
      contended[target] = wants[0][target] & wants[1][target];
      granted[target] = wants[0][target] | wants[1][target];
      if (contended[target]) begin
        winner[target] = locked[target] ? locked_port[target] : priority_port[target];
      end else begin
        winner[target] = wants[1][target];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      head_taken[port] = 1'b0;
      for (int target = 0; target < BANKS; target++) begin
        head_taken[port] = head_taken[port] | (granted[target] & (winner[target] == port[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= '0;
      locked_port <= '0;
      priority_port <= '0;
    end else begin
      for (int target = 0; target < BANKS; target++) begin
        locked[target] <= granted[target] & starts_data[winner[target]];
        locked_port[target] <= winner[target];
        if (contended[target] & ~locked[target]) begin
          priority_port[target] <= ~winner[target];
        end
      end
    end
  end

  // crossbar output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_beat_valid <= '0;
    end else begin
      bank_beat_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < BANKS; target++) begin
      bank_beat_header[target] <= head[winner[target]].header;
      bank_beat_data[target] <= head[winner[target]].data;
    end
  end

endmodule
