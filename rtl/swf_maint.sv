module swf_maint
  import swf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  in_valid,
  input  logic [2:0]            in_src,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic                  in_abort,
  input  logic [127:0]          in_data,
  output logic                  credit,
  output logic                  idle,

  output logic [DESTS-1:0]      req_valid,
  output logic [1:0]            req_prio,
  output logic [WORD_BITS-1:0]  req_words,
  input  logic                  grant_valid,

  output logic                  out_valid,
  output logic [2:0]            out_dest,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic [3:0]            out_mod,
  output logic [127:0]          out_data,

  output logic                  reg_req,
  output logic                  reg_write,
  output logic [23:0]           reg_addr,
  output logic [31:0]           reg_wdata,
  output logic [1:0]            reg_port,
  input  logic                  reg_done,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_error,

  input  logic [7:0]            device_id,
  output logic                  evt_request,
  output logic                  evt_response,
  output logic                  evt_error
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam logic [1:0] ACCESS = 2'd2;
  localparam logic [1:0] HANDOFF = 2'd3;

  logic [1:0]   state;
  logic [1:0]   state_next;
  logic [1:0]   port;
  logic [1:0]   prio;
  logic [7:0]   source_id;
  logic [3:0]   ttype;
  logic [3:0]   size;
  logic [7:0]   tid;
  logic [15:0]  write_high;
  logic [15:0]  write_low;
  logic         has_data;
  logic         accepted;
  logic         discarded;
  logic         wellformed;
  logic [31:0]  read_data;
  logic         failed;

  logic         tx_busy;
  logic         handoff;
  logic [1:0]   resp_port;
  logic [1:0]   resp_prio;
  logic [7:0]   resp_dest_id;
  logic [7:0]   resp_source_id;
  logic         resp_write;
  logic         resp_error;
  logic [7:0]   resp_tid;
  logic [31:0]  resp_data;
  logic         resp_wdptr;
  logic         resp_two;
  logic [4:0]   send;
  logic         last_word;
  logic [63:0]  payload;
  logic [127:0] header;

  logic         header_load;
  logic         write_data_load;
  logic         write_low_load;
  logic         result_load;
  logic         header_clk;
  logic         write_low_clk;
  logic         result_clk;
  logic         response_clk;
  logic         request_valid_clk;

  assign wellformed = size == 4'd8 && (ttype == 4'd0 || (ttype == 4'd1 && has_data));
  assign accepted = in_valid && in_eop && !in_abort && (state == COLLECT || (state == EMPTY && in_sop));
  assign discarded = in_valid && in_eop && in_abort && (state == COLLECT || (state == EMPTY && in_sop));
  assign handoff = state == HANDOFF && !tx_busy;

  // request
  always_comb begin
    state_next = state;
    case (state)
      EMPTY: begin
        if (in_valid && in_sop && !in_eop) begin
          state_next = COLLECT;
        end else if (accepted) begin
          state_next = ACCESS;
        end
      end
      COLLECT: begin
        if (accepted) begin
          state_next = ACCESS;
        end else if (discarded) begin
          state_next = EMPTY;
        end
      end
      ACCESS: begin
        if (!reg_req && !wellformed) begin
          state_next = HANDOFF;
        end else if (reg_done) begin
          state_next = HANDOFF;
        end
      end
      default: begin
        if (!tx_busy) begin
          state_next = EMPTY;
        end
      end
    endcase
  end

  assign header_load = state == EMPTY && in_valid && in_sop;
  assign write_data_load = state == COLLECT && in_valid && !has_data;
  assign write_low_load = header_load || (write_data_load && reg_addr[2]);
  assign result_load = state == ACCESS && (reg_req ? reg_done : !wellformed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EMPTY;
      idle <= 1'b1;
      credit <= 1'b0;
      evt_request <= 1'b0;
      has_data <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      state <= state_next;
      idle <= state_next == EMPTY;
      credit <= discarded || handoff;
      evt_request <= accepted;

      if (header_load) begin
        has_data <= 1'b0;
      end
      if (write_data_load) begin
        has_data <= 1'b1;
      end

      if (state == ACCESS) begin
        if (!reg_req && wellformed) begin
          reg_req <= 1'b1;
        end else if (reg_req && reg_done) begin
          reg_req <= 1'b0;
        end
      end
    end
  end

  // request header
  swf_clock_gate header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      port <= '0;
      prio <= '0;
      source_id <= '0;
      ttype <= '0;
      size <= '0;
      tid <= '0;
      reg_addr <= '0;
      reg_write <= 1'b0;
      write_high <= '0;
    end else begin
      port <= in_src[1:0];
      prio <= in_data[119:118];
      source_id <= in_data[103:96];
      ttype <= in_data[95:92];
      size <= in_data[91:88];
      tid <= in_data[87:80];
      reg_addr <= {in_data[71:50], 2'b00};
      reg_write <= in_data[95:92] == 4'd1;
      write_high <= in_data[50] ? in_data[15:0] : in_data[47:32];
    end
  end

  // a wdptr 1 value is bytes 14 to 17 and straddles the two words, so its lower half is loaded
  // again from word 1
  swf_clock_gate write_low_gate (
    .clk         (clk),
    .enable      (write_low_load),
    .test_enable (test_enable),
    .gated_clk   (write_low_clk)
  );

  always_ff @(posedge write_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low <= '0;
    end else if (header_load) begin
      write_low <= in_data[31:16];
    end else begin
      write_low <= in_data[127:112];
    end
  end

  assign reg_wdata = {write_high, write_low};
  assign reg_port = port;

  // access result, failed without an access for a malformed request
  swf_clock_gate result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
      read_data <= '0;
    end else if (reg_req) begin
      failed <= reg_error;
      read_data <= reg_rdata;
    end else begin
      failed <= 1'b1;
      read_data <= '0;
    end
  end

  // response
  assign last_word = resp_two ? send[4] : send[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_busy <= 1'b0;
      send <= '0;
      evt_response <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      send <= {send[3:0], grant_valid && req_valid != '0};
      evt_response <= tx_busy && last_word;
      evt_error <= tx_busy && last_word && resp_error;

      if (handoff) begin
        tx_busy <= 1'b1;
      end
      if (tx_busy && last_word) begin
        tx_busy <= 1'b0;
      end
    end
  end

  swf_clock_gate response_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_prio <= '0;
      req_words <= '0;
      resp_port <= '0;
      resp_prio <= '0;
      resp_dest_id <= '0;
      resp_source_id <= '0;
      resp_write <= 1'b0;
      resp_error <= 1'b0;
      resp_tid <= '0;
      resp_data <= '0;
      resp_wdptr <= 1'b0;
      resp_two <= 1'b0;
    end else begin
      resp_port <= port;
      resp_prio <= prio == 2'd3 ? 2'd3 : prio + 1'b1;
      resp_dest_id <= source_id;
      resp_source_id <= device_id;
      resp_write <= ttype != 4'd0;
      resp_error <= failed;
      resp_tid <= tid;
      resp_data <= read_data;
      resp_wdptr <= reg_addr[2];
      resp_two <= ttype == 4'd0 && !failed;
      req_prio <= prio == 2'd3 ? 2'd3 : prio + 1'b1;
      req_words <= (ttype == 4'd0 && !failed) ? 5'd2 : 5'd1;
    end
  end

  // the request stays until its grant
  swf_clock_gate request_valid_gate (
    .clk         (clk),
    .enable      (handoff || grant_valid),
    .test_enable (test_enable),
    .gated_clk   (request_valid_clk)
  );

  always_ff @(posedge request_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else if (handoff) begin
      req_valid <= DESTS'(1) << port;
    end else begin
      req_valid <= '0;
    end
  end

  // the unselected half of a read response's double word is 0
  always_comb begin
    payload = '0;
    if (resp_two) begin
      payload = resp_wdptr ? {32'd0, resp_data} : {resp_data, 32'd0};
    end
  end

  // word 0 reaches the crossbar input register at G+5, word 1 at G+6
  always_comb begin
    header = '0;
    header[119:118] = resp_prio;
    header[115:112] = 4'd8;
    header[111:104] = resp_dest_id;
    header[103:96] = resp_source_id;
    header[95:92] = resp_write ? 4'd3 : 4'd2;
    header[91:88] = resp_error ? 4'd7 : 4'd0;
    header[87:80] = resp_tid;
    header[79:72] = 8'hFF;
    header[47:0] = payload[63:16];
  end

  assign out_valid = send[3] || (send[4] && resp_two);
  assign out_dest = {1'b0, resp_port};
  assign out_sop = send[3];
  assign out_eop = last_word;
  assign out_mod = !last_word ? 4'd0 : resp_two ? 4'd2 : 4'd10;
  assign out_data = send[3] ? header : {payload[15:0], 112'd0};

endmodule
