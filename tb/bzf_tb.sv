`timescale 1ns/1ps

module bzf_tb;

  // clocks and resets
  logic clk_core;
  logic clk_bus;
  logic rst_core_n;
  logic rst_bus_n;

  // range stream
  logic rng_in_valid;
  logic rng_in_first;
  logic [1:0] rng_in_pri;
  logic [15:0] rng_in_i;
  logic [15:0] rng_in_q;
  wire rng_out_valid;
  wire rng_out_first;
  wire [1:0] rng_out_pri;
  wire [15:0] rng_out_i;
  wire [15:0] rng_out_q;

  // down-converter streams
  logic ddc_lp_valid;
  logic ddc_lp_first;
  logic [1:0] ddc_lp_pri;
  logic [13:0] ddc_lp_i;
  logic [13:0] ddc_lp_q;
  logic ddc_sp_valid;
  logic ddc_sp_first;
  logic [13:0] ddc_sp_i;
  logic [13:0] ddc_sp_q;

  // power handshake
  logic pwr_req;
  logic pwr_rail_good;
  wire pwr_ack;

  // bus
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // test
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  bzf dut (
    .clk_core(clk_core),
    .clk_bus(clk_bus),
    .rst_core_n(rst_core_n),
    .rst_bus_n(rst_bus_n),
    .rng_in_valid(rng_in_valid),
    .rng_in_first(rng_in_first),
    .rng_in_pri(rng_in_pri),
    .rng_in_i(rng_in_i),
    .rng_in_q(rng_in_q),
    .rng_out_valid(rng_out_valid),
    .rng_out_first(rng_out_first),
    .rng_out_pri(rng_out_pri),
    .rng_out_i(rng_out_i),
    .rng_out_q(rng_out_q),
    .ddc_lp_valid(ddc_lp_valid),
    .ddc_lp_first(ddc_lp_first),
    .ddc_lp_pri(ddc_lp_pri),
    .ddc_lp_i(ddc_lp_i),
    .ddc_lp_q(ddc_lp_q),
    .ddc_sp_valid(ddc_sp_valid),
    .ddc_sp_first(ddc_sp_first),
    .ddc_sp_i(ddc_sp_i),
    .ddc_sp_q(ddc_sp_q),
    .pwr_req(pwr_req),
    .pwr_rail_good(pwr_rail_good),
    .pwr_ack(pwr_ack),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "bzf_tb_base.svh"
  `include "bzf_tb_bus.svh"
  `include "bzf_tb_model.svh"
  `include "bzf_tb_stream.svh"
  `include "bzf_tb_steps.svh"
  `include "bzf_tb_service.svh"
  `include "bzf_tb_tests.svh"

  // run selection: one process per run keeps each compiled unit small
  bit started;

  initial begin
    started = 0;
    bench_start();
    case (test_name)
      "workload", "latency", "reload", "late", "overrun", "loader",
      "power", "core_reset", "bus_reset", "resets", "phase", "window": started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        bench_end();
      end
    endcase
  end

  initial begin
    @(posedge started);
    if (test_name == "workload") begin
      test_workload();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "latency") begin
      test_latency();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "reload") begin
      test_reload();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "late") begin
      test_late();
      test_once();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "overrun") begin
      test_overrun();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "loader") begin
      test_loader();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "power") begin
      test_power();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "core_reset") begin
      test_core_reset();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "bus_reset") begin
      test_bus_reset();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "resets") begin
      test_resets();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "phase") begin
      test_phase();
      bench_end();
    end
  end

  initial begin
    @(posedge started);
    if (test_name == "window") begin
      test_window();
      bench_end();
    end
  end

endmodule
