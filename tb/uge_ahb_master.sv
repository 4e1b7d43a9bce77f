interface uge_ahb_master (
  input logic hclk,
  input logic hresetn
);
  import uge_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // One slave on the bus, so its ready is the bus ready
  assign hready = hreadyout;

  int failures;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    failures = 0;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL ahb: %s at %0t", message, $time);
  endfunction

  function automatic void drive_address(transfer_t op);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = op.address;
    hwrite = op.write;
    hsize = 3'b010;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endfunction

  task automatic sync();
    @(posedge hclk);
  endtask

  // RUN A SEQUENCE OF TRANSFERS
  // The transfers go back to back, each address phase in the data phase of
  // the one before. Inputs change 100 ps after an edge, because an assignment
  // made by a process that resumes on the edge could otherwise be seen by the
  // design at that same edge. The task returns right after the edge that ends
  // the last data phase, or after the first edge with hresetn low, which loses
  // every transfer still in flight.
  // A transfer marked cancel is replaced by IDLE when the first cycle of an
  // ERROR response ends while it waits in the address phase, as an AHB-Lite
  // master may do, and the list goes on after it.
  task automatic run(ref transfer_t list [$], input int limit = 64);
    int issue;
    int address_index;
    int data_index;
    int waiting;

    if (list.size() == 0)
      return;
    #0.1;
    drive_address(list[0]);
    address_index = 0;
    data_index = -1;
    issue = 1;
    waiting = 0;

    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        for (int k = 0; k < list.size(); k++)
          if (!list[k].done)
            list[k].aborted = 1'b1;
        #0.1;
        drive_idle();
        return;
      end

      if (data_index >= 0) begin
        list[data_index].cycles = waiting + 1;
        if (waiting < TRACE_CYCLES) begin
          list[data_index].ready_trace[waiting] = hreadyout;
          list[data_index].response_trace[waiting] = hresp;
          list[data_index].rdata_trace[waiting] = hrdata;
        end
      end

      if (!hreadyout) begin
        waiting++;
        if (waiting > limit) begin
          fail($sformatf("transfer to 0x%02h held for more than %0d hclk cycles", list[data_index].address, limit));
          for (int k = 0; k < list.size(); k++)
            if (!list[k].done)
              list[k].aborted = 1'b1;
          #0.1;
          drive_idle();
          return;
        end
        if (hresp && address_index >= 0 && list[address_index].cancel) begin
          list[address_index].cancelled = 1'b1;
          address_index = -1;
          #0.1;
          drive_idle();
        end
        continue;
      end

      if (data_index >= 0) begin
        list[data_index].done = 1'b1;
        list[data_index].wait_cycles = waiting;
        list[data_index].response = hresp;
        if (!list[data_index].write)
          list[data_index].data = hrdata;
      end
      waiting = 0;

      #0.1;
      data_index = address_index;
      if (data_index >= 0 && list[data_index].write)
        hwdata = list[data_index].data;
      if (issue < list.size()) begin
        drive_address(list[issue]);
        address_index = issue;
        issue++;
      end else begin
        address_index = -1;
        drive_idle();
      end
    end
  endtask

  // SINGLE TRANSFERS
  task automatic write(logic [7:0] address, logic [31:0] data, input int limit = 64);
    transfer_t list [$];
    list.push_back(write_op(address, data));
    run(list, limit);
    if (list[0].aborted)
      $display("ahb: write to 0x%02h lost in reset at %0t", address, $time);
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data, input int limit = 64);
    transfer_t list [$];
    list.push_back(read_op(address));
    run(list, limit);
    data = list[0].data;
    if (list[0].aborted)
      $display("ahb: read of 0x%02h lost in reset at %0t", address, $time);
  endtask

endinterface
