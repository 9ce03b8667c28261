// ============================================================================
// label_file.sv: flip-flop label store, eight reads, four writes
// ============================================================================

module label_file #(
  parameter int LABEL_DEPTH = 256
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            port_enable,
  input  logic            initialise,
  input  logic [7:0][7:0] read_address_next,
  output logic [7:0][7:0] read_address,
  output logic [7:0][7:0] read_data,
  input  logic [3:0]      write_valid_next,
  input  logic [3:0][7:0] write_address_next,
  input  logic [3:0][7:0] write_data_next,
  output logic [3:0]      write_valid,
  output logic [3:0][7:0] write_address,
  output logic [3:0][7:0] write_data
);

  localparam int UPPER_COUNT = LABEL_DEPTH / 16;

  logic                        port_gate_enable;
  logic                        port_clock;
  logic                        load_index;
  logic [3:0]                  write_enable;
  logic [3:0][LABEL_DEPTH-1:0] write_select;
  logic [7:0][LABEL_DEPTH-1:0] label_column;

  // Port registers
  assign port_gate_enable = port_enable | reset;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    read_address  <= read_address_next;
    write_address <= write_address_next;
    write_data    <= write_data_next;
  end

  always_ff @(posedge port_clock) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  // Reset loads the same index value as initialisation, because the entry
  // gates open on reset and the flip-flops must take a defined value.
  assign load_index = initialise | reset;

  // Write address decode
  // Writes are masked while the index loads, so the index needs only an OR.
  for (genvar port = 0; port < 4; port++) begin : gen_write_decode
    assign write_enable[port] = write_valid[port] & ~load_index;

    index_decoder #(
      .DEPTH (LABEL_DEPTH)
    ) u_write_decoder (
      .valid  (write_enable[port]),
      .index  (write_address[port]),
      .select (write_select[port])
    );
  end

  // Entries
  for (genvar entry = 0; entry < LABEL_DEPTH; entry++) begin : gen_entry
    logic [3:0] hit;
    logic       entry_enable;
    logic       entry_clock;
    logic [7:0] merged_data;
    logic [7:0] next_label;
    logic [7:0] stored_label;

    always_comb begin
      merged_data = '0;
      for (int port = 0; port < 4; port++) begin
        hit[port]   = write_select[port][entry];
        merged_data = merged_data | ({8{hit[port]}} & write_data[port]);
      end
    end

    assign entry_enable = (|hit) | load_index;
    assign next_label   = merged_data | ({8{load_index}} & 8'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_label <= next_label;
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_column
      assign label_column[bit_index][entry] = stored_label[bit_index];
    end
  end

  // Read ports, selected by the low nibble within groups of 16 entries and
  // then by the high nibble
  for (genvar port = 0; port < 8; port++) begin : gen_read
    logic [UPPER_COUNT-1:0]      upper_select;
    logic [15:0]                 lower_select;
    logic [7:0][UPPER_COUNT-1:0] group_data;

    always_comb begin
      for (int upper = 0; upper < UPPER_COUNT; upper++) begin
        upper_select[upper] = (read_address[port][7:4] == 4'(upper));
      end
      for (int lower = 0; lower < 16; lower++) begin
        lower_select[lower] = (read_address[port][3:0] == 4'(lower));
      end
    end

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        for (int upper = 0; upper < UPPER_COUNT; upper++) begin
          group_data[bit_index][upper] = |(lower_select & label_column[bit_index][16 * upper +: 16]);
        end
        read_data[port][bit_index] = |(upper_select & group_data[bit_index]);
      end
    end
  end

  // Write-to-read visibility
  // A label written in one cycle is seen by every port in the next.
  for (genvar write_port = 0; write_port < 4; write_port++) begin : gen_visible
    for (genvar read_port = 0; read_port < 8; read_port++) begin : gen_port
      write_visible : assert property (@(posedge clk) disable iff (reset)
        $past(write_valid[write_port]) && !$past(load_index) && (read_address[read_port] == $past(write_address[write_port]))
        |-> (read_data[read_port] == $past(write_data[write_port])));
    end
  end

endmodule
