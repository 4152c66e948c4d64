module tid_map
  import zorilla_pkg::*;
#(
  parameter int LOOKUPS = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           write,
  input  logic [7:0]                     write_tid,
  input  logic [1:0]                     write_bank,

  input  logic [BANKS-1:0]               clear,
  input  logic [BANKS-1:0][7:0]          clear_tid,

  input  logic [LOOKUPS-1:0][7:0]        lookup_tid,
  output logic [LOOKUPS-1:0]             lookup_known,
  output logic [LOOKUPS-1:0][1:0]        lookup_bank
);

  logic [TIDS-1:0]      live;
  logic [TIDS-1:0][1:0] bank;
  logic [TIDS-1:0]      set_entry;
  logic [TIDS-1:0]      clear_entry;

  // entry decode
  always_comb begin
    for (int entry = 0; entry < TIDS; entry++) begin
      set_entry[entry] = write & (write_tid == entry[7:0]);
      clear_entry[entry] = 1'b0;
      for (int port = 0; port < BANKS; port++) begin
        clear_entry[entry] = clear_entry[entry] | (clear[port] & (clear_tid[port] == entry[7:0]));
      end
    end
  end

  // a new request wins over a stale clear of the same TID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= set_entry | (live & ~clear_entry);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TIDS; entry++) begin
      if (set_entry[entry]) begin
        bank[entry] <= write_bank;
      end
    end
  end

  // read ports
  always_comb begin
    for (int port = 0; port < LOOKUPS; port++) begin
      lookup_known[port] = live[lookup_tid[port]];
      lookup_bank[port] = bank[lookup_tid[port]];
    end
  end

endmodule
