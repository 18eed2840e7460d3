module swf_regs
  import swf_pkg::*;
#(
  parameter int COUNTERS = PORTS * EVENTS + 3
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            apb_req,
  input  logic                            apb_write,
  input  logic [15:0]                     apb_addr,
  input  logic [31:0]                     apb_wdata,
  output logic                            apb_done,

  input  logic                            maint_req,
  input  logic                            maint_write,
  input  logic [23:0]                     maint_addr,
  input  logic [31:0]                     maint_wdata,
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

  logic [PORTS-1:0]       rt_ack_q;
  logic [PORTS-1:0][15:0] rt_rdata_q;
  logic [PORTS-1:0]       swept_q;
  logic [2:0][4:0]        ingress_reserve;
  logic [31:0]            component_tag;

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

  // partition inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_ack_q <= '0;
      rt_rdata_q <= '0;
      swept_q <= '0;
    end else begin
      rt_ack_q <= cfg_rt_ack;
      rt_rdata_q <= cfg_rt_rdata;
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
      read_value = 32'h0000_0400;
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

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      from_maint <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
      rdata <= '0;
      error <= 1'b0;
      counter_clear <= 1'b0;
      device_id <= '0;
      component_tag <= '0;
      ingress_reserve <= {5'd6, 5'd4, 5'd2};
      egress_reserve <= {5'd6, 5'd4, 5'd2};
      cfg_rt_req <= '0;
      cfg_rt_write <= '0;
      cfg_rt_addr <= '0;
      cfg_rt_wdata <= '0;
    end else begin
      counter_clear <= 1'b0;
      case (state)
        IDLE: begin
          // an APB access goes first when both wait
          if (apb_req) begin
            state <= EXECUTE;
            from_maint <= 1'b0;
            write <= apb_write;
            address <= {8'd0, apb_addr};
            wdata <= apb_wdata;
          end else if (maint_req) begin
            state <= EXECUTE;
            from_maint <= 1'b1;
            write <= maint_write;
            address <= maint_addr;
            wdata <= maint_wdata;
          end
        end
        EXECUTE: begin
          if (hit_route) begin
            state <= ROUTE;
            cfg_rt_req[route_port] <= 1'b1;
            cfg_rt_write[route_port] <= write;
            cfg_rt_addr[route_port] <= address[9:2];
            cfg_rt_wdata[route_port] <= wdata[15:0];
          end else begin
            state <= DONE;
            rdata <= write ? 32'd0 : read_value;
            error <= !mapped;
            if (write && hit_device_id) begin
              device_id <= wdata[23:16];
            end
            if (write && hit_tag) begin
              component_tag <= wdata;
            end
            if (write && hit_control) begin
              counter_clear <= wdata[0];
            end
            if (write && hit_ingress) begin
              ingress_reserve <= {wdata[20:16], wdata[12:8], wdata[4:0]};
            end
            if (write && hit_egress) begin
              egress_reserve <= {wdata[20:16], wdata[12:8], wdata[4:0]};
            end
          end
        end
        ROUTE: begin
          if (rt_ack_q[route_port]) begin
            state <= DONE;
            cfg_rt_req[route_port] <= 1'b0;
            rdata <= write ? 32'd0 : {16'd0, rt_rdata_q[route_port]};
            error <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign apb_done = state == DONE && !from_maint;
  assign maint_done = state == DONE && from_maint;

  // reserve outputs, one register for each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_reserve <= {PORTS{15'h1882}};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        cfg_reserve[p] <= ingress_reserve;
      end
    end
  end

endmodule
