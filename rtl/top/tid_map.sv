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

  input  tid_select_t [LOOKUPS-1:0]      lookup_select,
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

  // Read ports select a row of sixteen entries and then one column, from
  // one-hot selects that the port registers decode on the way in. This keeps
  // the fanout of each select line to 48 and the tree shallow.
  always_comb begin
    for (int port = 0; port < LOOKUPS; port++) begin
      logic [15:0]      row_live;
      logic [15:0][1:0] row_bank;
      for (int column = 0; column < 16; column++) begin
        row_live[column] = 1'b0;
        row_bank[column] = 2'd0;
        for (int row = 0; row < 16; row++) begin
          row_live[column] = row_live[column] | (lookup_select[port].row[row] & live[16*row + column]);
          row_bank[column] = row_bank[column] | ({2{lookup_select[port].row[row]}} & bank[16*row + column]);
        end
      end
      lookup_known[port] = |(lookup_select[port].column & row_live);
      lookup_bank[port] = 2'd0;
      for (int column = 0; column < 16; column++) begin
        lookup_bank[port] = lookup_bank[port] | ({2{lookup_select[port].column[column]}} & row_bank[column]);
      end
    end
  end

endmodule
