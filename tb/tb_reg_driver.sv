// Register port driver

`timescale 1ns/1ps

module tb_reg_driver (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        live,
    input  longint      core_cycle,
    output logic        cfg_req,
    output logic        cfg_write,
    output logic [9:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_ack,
    input  logic [31:0] cfg_rdata
);
  import wels_tb_pkg::*;
  import ref_model_pkg::*;

  config_t registers;
  int edges;
  int writes_since_reset;
  bit busy;

  initial begin
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    registers = config_defaults();
    edges = 0;
    writes_since_reset = 0;
    busy = 0;
  end

  // Edges since the reset was released
  always @(posedge reg_clk)
    edges <= reg_rst_n ? edges + 1 : 0;

  // No acknowledge while in reset or before the synchronizer releases
  always @(posedge reg_clk)
    if (live && cfg_ack && (!reg_rst_n || edges < 3))
      bench_fail($sformatf("cfg_ack high at reg_clk edge %0d after reset release (core cycle %0d)", edges + 1, core_cycle));

  always @(negedge reg_rst_n) begin
    registers = config_defaults();
    writes_since_reset = 0;
  end

  // One four-phase access, with now=1 raising the request at once instead of at the next falling edge.
  // The port is driven and sampled at the falling edge of reg_clk, because in Verilator a task
  // resumed at the rising edge can already see the block's new register values.
  task automatic access(input bit write, input bit [9:0] addr, input bit [31:0] wdata, input bit now,
                        output bit [31:0] rdata, output bit done);
    int rise;
    longint rise_cycle;
    bit [31:0] held;
    done = 0;
    rdata = 0;
    while (busy)
      @(negedge reg_clk);
    busy = 1;
    if (!now)
      @(negedge reg_clk);
    if (!reg_rst_n) begin
      busy = 0;
      return;
    end
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : 32'($urandom);

    // sampled at the next rising edge, but not before the third edge after reset release
    rise = (edges + 1 > 3) ? edges + 1 : 3;
    while (1) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        cfg_req = 0;
        busy = 0;
        return;
      end
      if (edges < rise) begin
        if (cfg_ack)
          bench_fail($sformatf("cfg_ack high after reg_clk edge %0d, before the request could be answered at edge %0d",
                               edges, rise));
      end else begin
        if (!cfg_ack)
          bench_fail($sformatf("cfg_ack low after reg_clk edge %0d; it must rise in the cycle after cfg_req is sampled (addr %h)",
                               edges, addr));
        break;
      end
    end
    rise_cycle = core_cycle - 6;
    held = cfg_rdata;
    cfg_req = 0;
    cfg_wdata = 32'($urandom);
    cfg_addr = 10'($urandom);

    // the register took the write when cfg_ack rose
    if (write) begin
      config_write(registers, addr, wdata);
      writes_since_reset++;
      model.config_written(registers, addr, rise_cycle);
    end

    // acknowledge falls in the cycle after the request is seen low
    @(negedge reg_clk);
    if (!reg_rst_n) begin
      busy = 0;
      return;
    end
    if (cfg_ack)
      bench_fail($sformatf("cfg_ack still high after cfg_req was sampled low (addr %h)", addr));

    if (!write) begin
      bit known;
      bit [31:0] expect_value;
      expect_value = config_read(registers, addr, known);
      if (known) begin
        if (held != expect_value)
          bench_fail($sformatf("register %h read %h at core cycle %0d, expected %h", addr, held, rise_cycle, expect_value));
      end else
        model.status_read({addr[9:2], 2'b00}, held, rise_cycle);
    end
    rdata = held;
    done = 1;
    busy = 0;
  endtask

  task automatic write_reg(bit [9:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    access(1, addr, data, 0, unused, done);
  endtask

  task automatic read_reg(bit [9:0] addr, output bit [31:0] data);
    bit done;
    access(0, addr, 0, 0, data, done);
  endtask

  task automatic check_reg(bit [9:0] addr);
    bit [31:0] data;
    bit done;
    access(0, addr, 0, 0, data, done);
  endtask

  // Write every configuration register
  task automatic write_config(config_t c);
    write_reg(REG_FS_BASE, c.fs_base);
    write_reg(REG_ISN, c.isn);
    write_reg(REG_HDR_PROTO, c.hdr_proto);
    write_reg(REG_HDR_SPEC0, c.hdr_spec0);
    write_reg(REG_HDR_SPEC1, c.hdr_spec1);
    write_reg(REG_HDR_FLAGS, c.hdr_flags);
    write_reg(REG_MERGE_LIMIT, c.merge_limit);
    write_reg(REG_TS_INC, c.ts_inc);
    write_reg(REG_TS_SEC, c.ts_sec);
  endtask

  task automatic read_status();
    for (int a = REG_STAT_FRAMES_IN; a <= REG_STAT_LIVE; a += 4)
      check_reg(10'(a));
  endtask

endmodule
