// ----------------------------------------------------------------------
// dcc_tb_ahb.sv
// AHB-Lite master for the register slave
// ----------------------------------------------------------------------

module dcc_tb_ahb
  import dcc_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] BUSY   = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ    = 2'b11;

  // Inputs change 0.5 ns after the hclk edge, for the same reason as on
  // the clk_core channels.
  localparam real DRIVE_DELAY = 0.5;

  longint unsigned transfers;
  int              max_wait;
  int              last_wait;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
    transfers = 0;
    max_wait = 0;
    last_wait = 0;
  end

  function automatic ahb_transfer_t make(bit write, bit [11:0] address, bit [31:0] data);
    ahb_transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = 3'b010;
    transfer.kind = NONSEQ;
    transfer.check = 0;
    transfer.expected = '0;
    transfer.okay = 0;
    return transfer;
  endfunction

  task automatic drive_address(ahb_transfer_t transfer);
    hsel = 1;
    haddr = transfer.address;
    htrans = transfer.kind;
    hwrite = transfer.write;
    hsize = transfer.size;
  endtask

  task automatic drive_idle();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    haddr = 12'(haddr + 12'h100);
  endtask

  // ----------------------------------------------------------------------
  // Transfer process
  // ----------------------------------------------------------------------

  // Transfers are queued by the tests and run by one process, back to back,
  // each address phase in the data phase of the one before. Every data
  // phase ends with hreadyout = 1.
  ahb_transfer_t   queue [$];
  bit [31:0]       results [$];
  bit              result_errors [$];
  bit              busy;
  int              wait_limit;
  string           check_text;

  initial begin
    busy = 0;
    wait_limit = 2000;
    forever begin
      ahb_transfer_t list [$];
      int            waited;
      wait (queue.size() > 0);
      busy = 1;
      list = queue;
      queue.delete();
      results.delete();
      result_errors.delete();
      @(posedge hclk);
      #(DRIVE_DELAY);
      drive_address(list[0]);
      @(posedge hclk);
      while (hreadyout !== 1'b1) begin
        bench_fail("hreadyout low before an address phase");
        @(posedge hclk);
      end
      for (int position = 0; position < list.size(); position++) begin
        bit error_first;
        #(DRIVE_DELAY);
        hwdata = list[position].write ? list[position].data : 32'(transfers * 32'h9E37_79B9);
        if (position + 1 < list.size())
          drive_address(list[position + 1]);
        else
          drive_idle();
        waited = 0;
        error_first = 0;
        @(posedge hclk);
        while (hreadyout !== 1'b1) begin
          if (hresp === 1'b1)
            error_first = 1;
          else if (error_first)
            bench_fail("AHB ERROR response broken: hresp fell during wait states");
          waited++;
          if (waited > wait_limit) begin
            bench_fail($sformatf("AHB data phase at %03h held for %0d hclk cycles", list[position].address, waited));
            break;
          end
          @(posedge hclk);
        end
        if (hresp === 1'b1 && !error_first)
          bench_fail($sformatf("AHB ERROR at %03h without its first cycle", list[position].address));
        if (hresp !== 1'b1 && error_first)
          bench_fail($sformatf("AHB ERROR at %03h without its second cycle", list[position].address));
        if ($isunknown({hresp, hrdata}) && !list[position].write)
          bench_fail($sformatf("AHB read of %03h returned unknown bits", list[position].address));
        if (list[position].okay && hresp === 1'b1)
          bench_fail($sformatf("AHB %s of %03h ended with ERROR", list[position].write ? "write" : "read",
                               list[position].address));
        if (list[position].check && hrdata !== list[position].expected)
          bench_fail($sformatf("%s: register %03h reads %08h, expected %08h", check_text, list[position].address,
                               hrdata, list[position].expected));
        results.push_back(hrdata);
        result_errors.push_back(hresp === 1'b1);
        transfers++;
        last_wait = waited;
        if (waited > max_wait)
          max_wait = waited;
      end
      busy = 0;
    end
  end

  task automatic run(input ahb_transfer_t list [$], output bit [31:0] read_data [$], output bit errors [$]);
    queue = list;
    finish();
    read_data = results;
    errors = result_errors;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
    queue.push_back(make(1, address, data));
    finish();
    error = result_errors[0];
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error);
    queue.push_back(make(0, address, 32'h0));
    finish();
    data = results[0];
    error = result_errors[0];
  endtask

  task automatic read_okay(input bit [11:0] address, output bit [31:0] data);
    ahb_transfer_t transfer;
    transfer = make(0, address, 32'h0);
    transfer.okay = 1;
    queue.push_back(transfer);
    finish();
    data = results[0];
  endtask

  task automatic write_okay(input bit [11:0] address, input bit [31:0] data);
    ahb_transfer_t transfer;
    transfer = make(1, address, data);
    transfer.okay = 1;
    queue.push_back(transfer);
    finish();
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string what);
    ahb_transfer_t transfer;
    transfer = make(0, address, 32'h0);
    transfer.okay = 1;
    transfer.check = 1;
    transfer.expected = expected;
    check_text = what;
    queue.push_back(transfer);
    finish();
  endtask

  // checked 1 ns after the edge, once the transfer process has acted on it
  task automatic finish();
    #0;
    while (busy || queue.size() > 0) begin
      @(posedge hclk);
      #1.0;
    end
  endtask

endmodule
