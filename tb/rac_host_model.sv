// Host memory AXI4 slave

`timescale 1ns/1ps

module rac_host_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import rac_tb_pkg::*;

  // Outputs change a little after the edge, so that no gated clock inside the slice sees them on it
  localparam realtime DRIVE_NS = 0.1;

  rac_host_mem mem;

  // latency and ready settings
  int ready_percent = 100;
  int rvalid_percent = 100;
  int response_min = 2;
  int response_max = 8;
  bit hold_writes = 0;
  longint unsigned hold_write_low = 0;
  longint unsigned hold_write_high = 0;
  bit hold_reads = 0;
  bit hold_aw = 0;
  bit hold_ar = 0;

  // write address refused while it names one address, 0 for none
  longint unsigned hold_aw_at = 0;
  logic [63:0] hold_aw_at_q = '0;
  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic arready_q = 1'b0;

  // ready overrides between clock edges, for test mode
  bit ready_off = 0;
  bit wready_on = 0;
  logic ready_off_q = 1'b0;
  logic wready_on_q = 1'b0;

  always @(posedge ready_off or negedge ready_off) ready_off_q = ready_off;
  always @(posedge wready_on or negedge wready_on) wready_on_q = wready_on;

  // The refusal depends on the address on the port in the same cycle
  assign awready = awready_q && !ready_off_q && !(awvalid === 1'b1 && hold_aw_at_q != '0 && awaddr == hold_aw_at_q);
  assign wready = wready_on_q || (wready_q && !ready_off_q);
  assign arready = arready_q && !ready_off_q;

  // write data stalled after the first beat of the n-th burst to one address, or of the next page burst
  longint unsigned w_hold_addr = 0;
  int w_hold_nth = 0;
  bit w_hold_page = 0;
  bit w_held = 0;

  // write count since reset, and an error on the next write at a position modulo 8
  int aw_index = 0;
  int error_index_residue = -1;

  // error injection by address range and count
  longint unsigned write_error_low = 0;
  longint unsigned write_error_high = 0;
  int write_errors_left = 0;
  int write_errors_skip = 0;
  longint unsigned read_error_low = 0;
  longint unsigned read_error_high = 0;
  int read_errors_left = 0;
  logic [1:0] error_code = 2'b10;
  int write_errors_given = 0;
  int read_errors_given = 0;

  rac_burst aw_open[$];
  rac_burst b_open[$];
  longint unsigned b_due[$];
  rac_burst r_open[$];
  longint unsigned r_due[$];
  int r_error_beat[$];
  int r_beat = 0;
  longint unsigned cycle = 0;

  logic busy;

  assign busy = aw_open.size() != 0 || b_open.size() != 0 || r_open.size() != 0 || bvalid || rvalid;

  function automatic bit coin(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Oldest write ready for its response; writes in the held range wait
  function automatic bit response_due();
    if (b_open.size() == 0 || hold_writes) return 0;
    if (b_due[0] > cycle) return 0;
    if (b_open[0].addr >= hold_write_low && b_open[0].addr < hold_write_high) return 0;
    return 1;
  endfunction

  function automatic bit write_open_at(longint unsigned addr);
    foreach (b_open[b]) if (b_open[b].addr == addr) return 1;
    return 0;
  endfunction

  function automatic longint unsigned due_after(int extra);
    return cycle + $urandom_range(response_max, response_min) + extra;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    rac_burst item;
    bit is_error;
    if (!rst_n) begin
      // the fabric side drops every open transaction with the reset
      aw_open.delete();
      b_open.delete();
      b_due.delete();
      r_open.delete();
      r_due.delete();
      r_error_beat.delete();
      r_beat = 0;
      aw_index = 0;
      awready_q <= #DRIVE_NS 1'b0;
      wready_q <= #DRIVE_NS 1'b0;
      bvalid <= #DRIVE_NS 1'b0;
      arready_q <= #DRIVE_NS 1'b0;
      rvalid <= #DRIVE_NS 1'b0;
      bid <= #DRIVE_NS '0;
      bresp <= #DRIVE_NS '0;
      rdata <= #DRIVE_NS '0;
      rid <= #DRIVE_NS '0;
      rresp <= #DRIVE_NS '0;
      rlast <= #DRIVE_NS 1'b0;
    end else begin
      cycle++;

      // write address
      if (awvalid && awready) begin
        item = new();
        item.addr = awaddr;
        item.beats = awlen + 1;
        if (write_errors_left > 0 && awaddr >= write_error_low && awaddr < write_error_high) begin
          if (write_errors_skip > 0) begin
            write_errors_skip--;
          end else begin
            item.error_injected = 1;
            write_errors_left--;
            write_errors_given++;
          end
        end
        if (error_index_residue >= 0 && aw_index % 8 == error_index_residue) begin
          item.error_injected = 1;
          error_index_residue = -1;
          write_errors_given++;
        end
        aw_index++;
        aw_open.push_back(item);
      end

      // write data joins the oldest open address
      if (wvalid && wready && aw_open.size() > 0) begin
        item = aw_open[0];
        item.data.push_back(wdata);
        item.strobe.push_back(wstrb);
        if (w_hold_nth > 0 && item.addr == w_hold_addr && item.data.size() == 1 && item.beats > 1) begin
          w_hold_nth--;
          if (w_hold_nth == 0) w_held = 1;
        end
        if (w_hold_page && item.data.size() == 1 && item.beats == 16) begin
          w_hold_page = 0;
          w_held = 1;
        end
        if (item.data.size() == item.beats) begin
          void'(aw_open.pop_front());
          b_open.push_back(item);
          b_due.push_back(due_after(0));
        end
      end

      // write response, memory updated as it is given
      if (bvalid && bready) begin
        bvalid <= #DRIVE_NS 1'b0;
      end else if (!bvalid && response_due()) begin
        item = b_open.pop_front();
        void'(b_due.pop_front());
        if (!item.error_injected) begin
          foreach (item.data[k]) mem.write(item.addr + 16 * k, item.data[k], item.strobe[k]);
        end
        bvalid <= #DRIVE_NS 1'b1;
        bid <= #DRIVE_NS 4'd0;
        bresp <= #DRIVE_NS item.error_injected ? error_code : 2'b00;
      end

      // read address
      if (arvalid && arready) begin
        item = new();
        item.addr = araddr;
        item.beats = arlen + 1;
        item.id = arid;
        r_open.push_back(item);
        r_due.push_back(due_after(0));
        if (read_errors_left > 0 && araddr >= read_error_low && araddr < read_error_high) begin
          r_error_beat.push_back($urandom_range(arlen));
          read_errors_left--;
          read_errors_given++;
        end else begin
          r_error_beat.push_back(-1);
        end
      end

      // read data, one error beat where injected
      if (rvalid && rready) begin
        rvalid <= #DRIVE_NS 1'b0;
        r_beat++;
        if (r_beat == r_open[0].beats) begin
          void'(r_open.pop_front());
          void'(r_due.pop_front());
          void'(r_error_beat.pop_front());
          r_beat = 0;
        end
      end
      if ((!rvalid || rready) && r_open.size() > 0 && r_due[0] <= cycle && !hold_reads && coin(rvalid_percent)) begin
        item = r_open[0];
        is_error = r_error_beat[0] == r_beat;
        rvalid <= #DRIVE_NS 1'b1;
        rdata <= #DRIVE_NS is_error ? {4{32'hDEAD_BEEF}} : mem.read(item.addr + 16 * r_beat);
        rid <= #DRIVE_NS item.id;
        rresp <= #DRIVE_NS is_error ? error_code : 2'b00;
        rlast <= #DRIVE_NS r_beat == item.beats - 1;
      end

      awready_q <= #DRIVE_NS !hold_aw && coin(ready_percent);
      hold_aw_at_q <= #DRIVE_NS hold_aw_at;
      wready_q <= #DRIVE_NS aw_open.size() > 0 && !w_held && coin(ready_percent);
      arready_q <= #DRIVE_NS !hold_ar && coin(ready_percent);
    end
  end

endmodule
