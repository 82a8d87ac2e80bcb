module pulse_player (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             keep_rst_n,
  input  logic             released,
  input  logic             drive_open,

  input  logic [1:0]       pulse_start,
  input  logic [1:0]       pulse_kind,
  input  logic [1:0][15:0] pi_entry,
  input  logic [1:0][15:0] ef_entry,
  output logic [1:0]       pulse_finish,

  input  logic             load_request,
  output logic             load_accept,
  input  logic             read_request,
  output logic             read_done,
  input  logic [8:0]       memory_address,
  input  logic [31:0]      memory_wdata,
  output logic [31:0]      read_data,
  output logic             idle,
  output logic             slot_busy,

  output logic             p0_en,
  output logic             p0_we,
  output logic [8:0]       p0_addr,
  output logic [31:0]      p0_wdata,
  input  logic [31:0]      p0_rdata,
  output logic             p1_en,
  output logic [8:0]       p1_addr,
  input  logic [31:0]      p1_rdata,

  output logic             drv_valid,
  output logic [63:0]      drv_data
);

  logic [1:0]  pending;
  logic [1:0]  pending_kind;
  logic [1:0]  request;
  logic [1:0]  request_kind;
  logic        grant_odd;
  logic        start_kind;
  logic [15:0] start_entry;
  logic        start;

  logic        active;
  logic        owner;
  logic        chained;
  logic [7:0]  pair;
  logic [7:0]  remaining;
  logic [15:0] chain_entry;
  logic        segment_end;
  logic        sequence_end;
  logic        active_next;

  logic        read_valid;
  logic        capture_valid;
  logic [1:0]  read_finish;

  logic        slot_valid;
  logic        slot_load;
  logic        write_issue;
  logic        read_issue;
  logic        read_wait;
  logic        read_hold;
  logic        read_waited;
  logic [8:0]  slot_address;
  logic [31:0] slot_data;

  // arbitration
  // Requests that arrive together go even first. No other order is kept, because a
  // request waits only while the other qubit plays and starts before its finish.
  // A readback that has met the line playing holds new starts until it is
  // answered, so requests that keep arriving cannot starve it, and it waits
  // for one sequence at most. A pulse on an idle line still starts at once.
  // With released low the readback cannot be answered, and starts go on.
  assign request = pending | pulse_start;
  assign request_kind = (pulse_start & pulse_kind) | (~pulse_start & pending_kind);
  assign grant_odd = request[1] & ~request[0];
  assign read_hold = read_request & released & read_waited;
  assign start = ~active & (|request) & ~read_hold;
  assign start_kind = grant_odd ? request_kind[1] : request_kind[0];
  assign start_entry = start_kind ? ef_entry[grant_odd] : pi_entry[grant_odd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      pending_kind <= 2'b00;
    end else begin
      pending[0] <= request[0] & ~(start & ~grant_odd);
      pending[1] <= request[1] & ~(start & grant_odd);
      pending_kind <= request_kind;
    end
  end

  // address generator
  assign segment_end = active & (remaining == 8'd0);
  assign sequence_end = segment_end & ~chained;
  assign active_next = start | (active & ~sequence_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      owner <= 1'b0;
      chained <= 1'b0;
      pair <= 8'd0;
      remaining <= 8'd0;
      chain_entry <= 16'd0;
    end else if (start) begin
      active <= 1'b1;
      owner <= grant_odd;
      chained <= start_kind;
      pair <= start_entry[7:0];
      remaining <= start_entry[15:8];
      chain_entry <= pi_entry[grant_odd];
    end else if (segment_end & chained) begin
      chained <= 1'b0;
      pair <= chain_entry[7:0];
      remaining <= chain_entry[15:8];
    end else if (segment_end) begin
      active <= 1'b0;
    end else if (active) begin
      pair <= pair + 8'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // read and output pipeline
  // The channel stages its answer one edge ahead of its acknowledge, so the
  // finish runs one stage ahead of the last pair and the acknowledge still rises
  // at the edge that ends it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_finish <= 2'b00;
      pulse_finish <= 2'b00;
    end else begin
      read_valid <= active;
      read_finish <= {sequence_end & owner, sequence_end & ~owner};
      pulse_finish <= read_finish;
    end
  end

  // capture_valid selects drv_data and is kept, so the select is settled at
  // every edge and a sample is driven whole or not at all
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      capture_valid <= 1'b0;
      drv_valid <= 1'b0;
    end else begin
      capture_valid <= drive_open && read_valid;
      drv_valid <= drive_open && capture_valid;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      drv_data <= 64'd0;
    end else begin
      drv_data <= capture_valid ? {p1_rdata, p0_rdata} : 64'd0;
    end
  end

  assign idle = ~(active | read_valid | capture_valid | drv_valid | pending[0] | pending[1]);

  // posted write slot
  // The load is decided in slot_load and taken one edge later, with address and
  // data from the crossing's request words. write_issue is both the memory's
  // write enable and the slot's clear, so the two see one settled strobe.
  assign load_accept = load_request & released & ~slot_valid & ~slot_load;
  assign slot_busy = slot_valid | slot_load;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      slot_load <= 1'b0;
      slot_valid <= 1'b0;
      slot_address <= 9'd0;
      slot_data <= 32'd0;
      write_issue <= 1'b0;
    end else begin
      slot_load <= load_accept;
      if (slot_load) begin
        slot_valid <= 1'b1;
        slot_address <= memory_address;
        slot_data <= memory_wdata;
      end else if (write_issue) begin
        slot_valid <= 1'b0;
      end
      write_issue <= released & slot_valid & ~write_issue & ~active_next;
    end
  end

  // port 0 reads between pulse sequences
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_wait <= 1'b0;
      read_done <= 1'b0;
      read_waited <= 1'b0;
    end else begin
      read_waited <= read_request & (read_waited | active);
      read_issue <= read_request & ~active_next & ~slot_busy & ~read_issue & ~read_wait & ~read_done;
      read_wait <= read_issue;
      read_done <= read_wait;
    end
  end

  assign read_data = p0_rdata;

  // memory ports
  assign p0_en = active | write_issue | read_issue;
  assign p0_we = write_issue;
  assign p0_addr = active ? {pair, 1'b0} : write_issue ? slot_address : memory_address;
  assign p0_wdata = slot_data;
  assign p1_en = active;
  assign p1_addr = {pair, 1'b1};

endmodule
