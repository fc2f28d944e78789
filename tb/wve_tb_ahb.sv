`timescale 1ns/1ps

module wve_tb_ahb (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          expect_error;
    logic [31:0] expected;
    logic [31:0] mask;
    string       name;
    logic [31:0] rdata;
    bit          error;
    bit          done;
  } transfer_t;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // sample this long after the falling edge, just before the rising one
  realtime sample_delay = 1.2ns;

  // requests: a list of transfers, and a reset that cuts them short and is followed by its own list
  bit request = 0;
  bit busy = 0;
  int reset_cycles = 0;
  realtime reset_offset = 0ns;
  bit aborted = 0;
  int transfers_done = 0;

  transfer_t ops [$];
  transfer_t after_reset [$];

  function automatic void fail(string message);
    anthem_wve_tb.scoreboard.fail({"ahb: ", message});
  endfunction

  function automatic void add(bit write, logic [7:0] addr, logic [31:0] wdata = '0, logic [2:0] size = WORD,
                              bit expect_error = 0, logic [31:0] expected = '0, logic [31:0] mask = '0, string name = "");
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.wdata = wdata;
    t.size = size;
    t.expect_error = expect_error;
    t.expected = expected;
    t.mask = mask;
    t.name = name;
    t.rdata = '0;
    t.error = 0;
    t.done = 0;
    ops.push_back(t);
  endfunction

  function automatic void add_after_reset_check(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    add(0, addr, '0, WORD, 0, expected, mask, name);
    after_reset.push_back(ops.pop_back());
  endfunction

  function automatic void add_check(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    add(0, addr, '0, WORD, 0, expected, mask, name);
  endfunction

  function automatic void judge(transfer_t t);
    if (t.error && !t.expect_error)
      fail($sformatf("%s %02h: error response", t.write ? "write to" : "read of", t.addr));
    else if (!t.error && t.expect_error)
      fail($sformatf("%s %02h (%s): no error response", t.write ? "write to" : "read of", t.addr, t.name));
    else if (!t.write && t.mask != '0 && (t.rdata & t.mask) !== (t.expected & t.mask))
      fail($sformatf("%s reads %0d (%08h), expected %0d", t.name, t.rdata & t.mask, t.rdata, t.expected & t.mask));
  endfunction

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hwdata = '0;
  end

  // one engine runs every request, so that transfers go back to back as on a bus
  initial begin
    forever begin
      int next;
      int data_op;
      bit error_first;
      bit ready;
      bit response;
      logic [31:0] read_data;
      while (!request && reset_cycles == 0)
        @(negedge hclk);
      busy = 1;
      if (reset_cycles > 0 && !request) begin
        // the reset is asserted within the cycle, with the bus as it was driven at its start
        #(reset_offset);
        hresetn = 0;
        hsel = 0;
        htrans = IDLE;
        repeat (reset_cycles) @(negedge hclk);
        // released at a falling edge, with the first address phase in the same cycle
        hresetn = 1;
        reset_cycles = 0;
        ops = after_reset;
        after_reset.delete();
        request = ops.size() > 0;
      end
      next = 0;
      data_op = -1;
      error_first = 0;
      aborted = 0;
      while (request && (next < ops.size() || data_op >= 0)) begin
        if (next < ops.size()) begin
          hsel = 1;
          haddr = ops[next].addr;
          htrans = NONSEQ;
          hwrite = ops[next].write;
          hsize = ops[next].size;
        end
        else begin
          // an idle cycle with the slave selected, which must have no effect
          hsel = 1'($urandom());
          htrans = IDLE;
          haddr = 8'($urandom());
          hwrite = 1'($urandom());
        end
        hwdata = data_op >= 0 && ops[data_op].write ? ops[data_op].wdata : $urandom();
        if (reset_cycles > 0) begin
          aborted = 1;
          break;
        end
        #(sample_delay);
        ready = hreadyout;
        response = hresp;
        read_data = hrdata;
        if (data_op >= 0) begin
          if (!ready && response)
            error_first = 1;
          else if (ready && response && !error_first)
            fail($sformatf("error response to address %02h without its first cycle", ops[data_op].addr));
          else if (ready && !response && error_first)
            fail($sformatf("error response to address %02h ended without its second cycle", ops[data_op].addr));
        end
        else if (response || !ready)
          fail($sformatf("hresp %b hreadyout %b with no transfer in its data phase", response, ready));
        if (ready) begin
          if (data_op >= 0) begin
            ops[data_op].error = response;
            ops[data_op].rdata = read_data;
            ops[data_op].done = 1;
            judge(ops[data_op]);
            transfers_done++;
          end
          error_first = 0;
          data_op = next < ops.size() ? next : -1;
          if (next < ops.size())
            next++;
        end
        @(negedge hclk);
      end
      request = 0;
      if (!aborted) begin
        hsel = 0;
        htrans = IDLE;
      end
      busy = reset_cycles > 0;
    end
  end

endmodule
