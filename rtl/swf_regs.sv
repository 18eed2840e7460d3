module swf_regs
  import swf_pkg::*;
#(
  parameter int COUNTERS = PORTS * EVENTS + 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            apb_req,
  input  logic                            apb_write,
  input  logic [15:0]                     apb_addr,
  input  logic [31:0]                     apb_wdata,
  output logic                            apb_done,

  input  logic                            maint_req,
  input  logic                            maint_write,
  input  logic [23:0]                     maint_addr,
  input  logic [31:0]                     maint_wdata,
  input  logic [1:0]                      maint_port,
  output logic                            maint_done,

  output logic [31:0]                     rdata,
  output logic                            error,

  input  logic [COUNTERS-1:0][31:0]       count,
  output logic                            counter_clear,

  output logic [PORTS-1:0]                cfg_rt_req,
  output logic [PORTS-1:0]                cfg_rt_write,
  output logic [PORTS-1:0][7:0]           cfg_rt_addr,
  output logic [PORTS-1:0][15:0]          cfg_rt_wdata,
  input  logic [PORTS-1:0]                cfg_rt_ack,
  input  logic [PORTS-1:0][15:0]          cfg_rt_rdata,
  output logic [PORTS-1:0][14:0]          cfg_reserve,
  input  logic [PORTS-1:0]                cfg_swept,

  output logic [2:0][4:0]                 egress_reserve,
  output logic [7:0]                      device_id
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] ROUTE = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0]             state;
  logic                   from_maint;
  logic                   write;
  logic [23:0]            address;
  logic [31:0]            wdata;
  logic [1:0]             source_port;

  logic [PORTS-1:0]       rt_ack_q;
  logic [PORTS-1:0][15:0] rt_rdata_q;
  logic [PORTS-1:0]       swept_q;
  logic [2:0][4:0]        ingress_reserve;
  logic [31:0]            component_tag;
  logic                   reserve_written;

  logic                   upper_zero;
  logic                   hit_identity;
  logic                   hit_info;
  logic                   hit_features;
  logic                   hit_port_info;
  logic                   hit_device_id;
  logic                   hit_tag;
  logic                   hit_control;
  logic                   hit_status;
  logic                   hit_ingress;
  logic                   hit_egress;
  logic                   hit_counter;
  logic                   hit_route;
  logic                   mapped;
  logic [1:0]             route_port;
  logic [31:0]            read_value;

  logic                   access_start;
  logic                   result_load;
  logic                   device_id_load;
  logic                   component_tag_load;
  logic                   ingress_reserve_load;
  logic                   egress_reserve_load;
  logic                   access_clk;
  logic                   result_clk;
  logic                   device_id_clk;
  logic                   component_tag_clk;
  logic                   ingress_reserve_clk;
  logic                   egress_reserve_clk;
  logic                   reserve_copy_clk;

  // partition inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_ack_q <= '0;
      swept_q <= '0;
    end else begin
      rt_ack_q <= cfg_rt_ack;
      swept_q <= cfg_swept;
    end
  end

  // address decode
  always_comb begin
    upper_zero = address[23:16] == '0;
    hit_identity = upper_zero && address[15:2] == 14'h0000;
    hit_info = upper_zero && address[15:2] == 14'h0001;
    hit_features = upper_zero && address[15:2] == 14'h0004;
    hit_port_info = upper_zero && address[15:2] == 14'h0005;
    hit_device_id = upper_zero && address[15:2] == 14'h0018;
    hit_tag = upper_zero && address[15:2] == 14'h001B;
    hit_control = upper_zero && address[15:2] == 14'h0040;
    hit_status = upper_zero && address[15:2] == 14'h0041;
    hit_ingress = upper_zero && address[15:2] == 14'h0042;
    hit_egress = upper_zero && address[15:2] == 14'h0043;
    hit_counter = upper_zero && address[15:8] == 8'h08 && address[7:2] < 6'(COUNTERS);
    hit_route = upper_zero && address[15:12] == 4'h1;
    mapped = hit_identity || hit_info || hit_features || hit_port_info || hit_device_id || hit_tag
          || hit_control || hit_status || hit_ingress || hit_egress || hit_counter || hit_route;
    route_port = address[11:10];
  end

  always_comb begin
    read_value = '0;
    if (hit_identity) begin
      read_value = 32'h5346_0000;
    end
    if (hit_info) begin
      read_value = 32'h0000_0001;
    end
    if (hit_features) begin
      read_value = 32'h1000_0000;
    end
    if (hit_port_info) begin
      read_value = {16'd0, 8'(PORTS), 6'd0, source_port};
    end
    if (hit_device_id) begin
      read_value = {8'd0, device_id, 16'd0};
    end
    if (hit_tag) begin
      read_value = component_tag;
    end
    if (hit_status) begin
      read_value = {28'd0, swept_q};
    end
    if (hit_ingress) begin
      read_value = {11'd0, ingress_reserve[2], 3'd0, ingress_reserve[1], 3'd0, ingress_reserve[0]};
    end
    if (hit_egress) begin
      read_value = {11'd0, egress_reserve[2], 3'd0, egress_reserve[1], 3'd0, egress_reserve[0]};
    end
    if (hit_counter) begin
      read_value = count[address[7:2]];
    end
  end

  // load conditions
  always_comb begin
    access_start = state == IDLE && (apb_req || maint_req);
    result_load = (state == EXECUTE && !hit_route) || (state == ROUTE && rt_ack_q[route_port]);
    device_id_load = state == EXECUTE && write && hit_device_id;
    component_tag_load = state == EXECUTE && write && hit_tag;
    ingress_reserve_load = state == EXECUTE && write && hit_ingress;
    egress_reserve_load = state == EXECUTE && write && hit_egress;
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      counter_clear <= 1'b0;
      cfg_rt_req <= '0;
      reserve_written <= 1'b0;
    end else begin
      counter_clear <= 1'b0;
      reserve_written <= ingress_reserve_load;
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (hit_route) begin
            state <= ROUTE;
            cfg_rt_req[route_port] <= 1'b1;
          end else begin
            state <= DONE;
            if (write && hit_control) begin
              counter_clear <= wdata[0];
            end
          end
        end
        ROUTE: begin
          if (rt_ack_q[route_port]) begin
            state <= DONE;
            cfg_rt_req[route_port] <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access registers
  swf_clock_gate access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  // an APB access goes first when both wait, and reads port 0 in SWITCH_PORT_INFO
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      from_maint <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
      source_port <= '0;
    end else begin
      from_maint <= !apb_req;
      write <= apb_req ? apb_write : maint_write;
      address <= apb_req ? {8'd0, apb_addr} : maint_addr;
      wdata <= apb_req ? apb_wdata : maint_wdata;
      source_port <= apb_req ? 2'd0 : maint_port;
    end
  end

  // access result
  swf_clock_gate result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
      error <= 1'b0;
    end else if (state == ROUTE) begin
      rdata <= write ? 32'd0 : {16'd0, rt_rdata_q[route_port]};
      error <= 1'b0;
    end else begin
      rdata <= write ? 32'd0 : read_value;
      error <= !mapped;
    end
  end

  // writable registers
  swf_clock_gate device_id_gate (
    .clk         (clk),
    .enable      (device_id_load),
    .test_enable (test_enable),
    .gated_clk   (device_id_clk)
  );

  always_ff @(posedge device_id_clk or negedge rst_n) begin
    if (!rst_n) begin
      device_id <= '0;
    end else begin
      device_id <= wdata[23:16];
    end
  end

  swf_clock_gate component_tag_gate (
    .clk         (clk),
    .enable      (component_tag_load),
    .test_enable (test_enable),
    .gated_clk   (component_tag_clk)
  );

  always_ff @(posedge component_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      component_tag <= '0;
    end else begin
      component_tag <= wdata;
    end
  end

  // The reserve gates also open while the core is in reset. A two-state simulation that starts
  // with the reset already low gives no reset edge, and a reserve would keep zero instead of its
  // reset value.
  swf_clock_gate ingress_reserve_gate (
    .clk         (clk),
    .enable      (ingress_reserve_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (ingress_reserve_clk)
  );

  always_ff @(posedge ingress_reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_reserve <= {5'd6, 5'd4, 5'd2};
    end else begin
      ingress_reserve <= {wdata[20:16], wdata[12:8], wdata[4:0]};
    end
  end

  swf_clock_gate egress_reserve_gate (
    .clk         (clk),
    .enable      (egress_reserve_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (egress_reserve_clk)
  );

  always_ff @(posedge egress_reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_reserve <= {5'd6, 5'd4, 5'd2};
    end else begin
      egress_reserve <= {wdata[20:16], wdata[12:8], wdata[4:0]};
    end
  end

  // route table access, one set for each partition
  for (genvar p = 0; p < PORTS; p++) begin : g_route
    logic        route_access_clk;
    logic        route_entry_clk;
    logic        access_write;
    logic [7:0]  access_address;
    logic [15:0] access_wdata;
    logic [15:0] entry;

    swf_clock_gate route_access_gate (
      .clk         (clk),
      .enable      (state == EXECUTE && hit_route && route_port == 2'(p)),
      .test_enable (test_enable),
      .gated_clk   (route_access_clk)
    );

    always_ff @(posedge route_access_clk or negedge rst_n) begin
      if (!rst_n) begin
        access_write <= 1'b0;
        access_address <= '0;
        access_wdata <= '0;
      end else begin
        access_write <= write;
        access_address <= address[9:2];
        access_wdata <= wdata[15:0];
      end
    end

    // the entry is read only in the cycle after its acknowledge
    swf_clock_gate route_entry_gate (
      .clk         (clk),
      .enable      (cfg_rt_ack[p]),
      .test_enable (test_enable),
      .gated_clk   (route_entry_clk)
    );

    always_ff @(posedge route_entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= cfg_rt_rdata[p];
      end
    end

    assign cfg_rt_write[p] = access_write;
    assign cfg_rt_addr[p] = access_address;
    assign cfg_rt_wdata[p] = access_wdata;
    assign rt_rdata_q[p] = entry;
  end

  assign apb_done = state == DONE && !from_maint;
  assign maint_done = state == DONE && from_maint;

  // reserve outputs, one register for each partition, loaded in the cycle after the write
  swf_clock_gate reserve_copy_gate (
    .clk         (clk),
    .enable      (reserve_written || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (reserve_copy_clk)
  );

  always_ff @(posedge reserve_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_reserve <= {PORTS{15'h1882}};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        cfg_reserve[p] <= ingress_reserve;
      end
    end
  end

endmodule
