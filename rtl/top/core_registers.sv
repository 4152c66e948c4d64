module core_registers
  import zorilla_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     fabric_core_rst_n,

  input  logic                                     access_request,
  input  logic [3:0]                               access_index,
  input  logic                                     access_write,
  input  logic [BANKS-1:0]                         access_write_data,
  output logic                                     access_acknowledge,
  output logic [31:0]                              access_read_data,

  input  logic [1:0]                               port_dropped_header,
  input  logic [1:0]                               port_dropped_unknown,
  input  logic                                     update_unknown,
  input  logic [BANKS-1:0][ENTRY_COUNT_WIDTH-1:0]  bank_live,
  input  logic [BANKS-1:0]                         bank_unknown,
  input  logic [BANKS-1:0]                         bank_duplicate,
  input  logic [BANKS-1:0]                         bank_owner,
  input  logic [6:0]                               buffered_flits,
  input  logic [LINK_CREDIT_WIDTH-1:0]             link_credits,
  input  logic [2:0]                               headers_sent,

  output logic [BANKS-1:0]                         cfg_hold
);

  logic                                     request_seen;
  logic                                     fabric_released;
  logic                                     request_rst_n;
  logic                                     request_before;
  logic                                     serve;
  logic [BANKS-1:0][ENTRY_COUNT_WIDTH-1:0]  live;
  logic [BANKS-1:0]                         unknown_seen;
  logic [BANKS-1:0]                         duplicate_seen;
  logic [BANKS-1:0]                         owner_seen;
  logic [1:0]                               header_increment;
  logic [2:0]                               unknown_increment;
  logic [2:0]                               duplicate_increment;
  logic [2:0]                               owner_increment;
  logic [15:0]                              header_errors;
  logic [15:0]                              unknown_errors;
  logic [15:0]                              duplicate_errors;
  logic [15:0]                              owner_errors;
  logic [31:0]                              completions;
  logic                                     clear_header;
  logic                                     clear_unknown;
  logic                                     clear_duplicate;
  logic                                     clear_owner;
  logic                                     clear_completions;
  logic [31:0]                              read_value;

  // The register side sees a core reset some hclk cycles after the core
  // does, and may raise a request in between. Requests are taken only once
  // its copy of the core reset, synchronized here, has ended, and until then
  // the request synchronizer stays high. A request raised before the
  // register side saw the reset, or left up across it, so gives no rising
  // edge and is never served after the reset.
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_core_rst_n),
    .q     (fabric_released)
  );

  assign request_rst_n = rst_n & fabric_released;

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (request_rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!request_rst_n) begin
      request_before <= 1'b1;
      access_acknowledge <= 1'b0;
    end else begin
      request_before <= request_seen;
      access_acknowledge <= request_seen & (access_acknowledge | serve);
    end
  end

  assign serve = request_seen & ~request_before;

  // bank status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      unknown_seen <= '0;
      duplicate_seen <= '0;
      owner_seen <= '0;
    end else begin
      live <= bank_live;
      unknown_seen <= bank_unknown;
      duplicate_seen <= bank_duplicate;
      owner_seen <= bank_owner;
    end
  end

  // events in each cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_increment <= '0;
      unknown_increment <= '0;
      duplicate_increment <= '0;
      owner_increment <= '0;
    end else begin
      header_increment <= 2'(port_dropped_header[0]) + 2'(port_dropped_header[1]);
      unknown_increment <= 3'(port_dropped_unknown[0]) + 3'(port_dropped_unknown[1]) + 3'(update_unknown)
                         + 3'(unknown_seen[0]) + 3'(unknown_seen[1]) + 3'(unknown_seen[2]) + 3'(unknown_seen[3]);
      duplicate_increment <= 3'(duplicate_seen[0]) + 3'(duplicate_seen[1]) + 3'(duplicate_seen[2]) + 3'(duplicate_seen[3]);
      owner_increment <= 3'(owner_seen[0]) + 3'(owner_seen[1]) + 3'(owner_seen[2]) + 3'(owner_seen[3]);
    end
  end

  // writes
  assign clear_header = serve & access_write & (access_index == REG_ERR_HEADER);
  assign clear_unknown = serve & access_write & (access_index == REG_ERR_UNKNOWN);
  assign clear_duplicate = serve & access_write & (access_index == REG_ERR_DUPLICATE);
  assign clear_owner = serve & access_write & (access_index == REG_ERR_OWNER);
  assign clear_completions = serve & access_write & (access_index == REG_COMPLETIONS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold <= '0;
    end else if (serve & access_write & (access_index == REG_CONTROL)) begin
      cfg_hold <= access_write_data;
    end
  end

  // error counters saturate, and an event in the cycle of a clear is kept
  error_counter #(
    .INCREMENT_WIDTH (2)
  ) u_header_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_header),
    .increment (header_increment),
    .count     (header_errors)
  );

  error_counter #(
    .INCREMENT_WIDTH (3)
  ) u_unknown_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_unknown),
    .increment (unknown_increment),
    .count     (unknown_errors)
  );

  error_counter #(
    .INCREMENT_WIDTH (3)
  ) u_duplicate_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_duplicate),
    .increment (duplicate_increment),
    .count     (duplicate_errors)
  );

  error_counter #(
    .INCREMENT_WIDTH (3)
  ) u_owner_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_owner),
    .increment (owner_increment),
    .count     (owner_errors)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completions <= '0;
    end else if (clear_completions) begin
      completions <= 32'(headers_sent);
    end else begin
      completions <= completions + 32'(headers_sent);
    end
  end

  // reads
  always_comb begin
    case (access_index)
      REG_CONTROL:       read_value = {28'd0, cfg_hold};
      REG_ERR_HEADER:    read_value = {16'd0, header_errors};
      REG_ERR_UNKNOWN:   read_value = {16'd0, unknown_errors};
      REG_ERR_DUPLICATE: read_value = {16'd0, duplicate_errors};
      REG_ERR_OWNER:     read_value = {16'd0, owner_errors};
      REG_LIVE:          read_value = {1'b0, live[3], 1'b0, live[2], 1'b0, live[1], 1'b0, live[0]};
      REG_FLITS:         read_value = {9'd0, link_credits, 9'd0, buffered_flits};
      REG_COMPLETIONS:   read_value = completions;
      default:           read_value = '0;
    endcase
  end

  // held for the fabric side until the next request
  always_ff @(posedge clk) begin
    if (serve) begin
      access_read_data <= read_value;
    end
  end

endmodule
