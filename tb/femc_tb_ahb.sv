// ============================================================================
// femc_tb_ahb.sv : AHB-Lite master for the register block
// ============================================================================

`timescale 1ns/1ps

module femc_tb_ahb (
    input  logic        hclk,
    input  logic        hresetn,

    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic [31:0] hrdata,
    input  logic        hresp,

    output int          errors
);

    localparam int WAIT_LIMIT = 4000;

    logic active;
    int   out_of_reset;
    int   in_reset = 0;

    assign hready = hreadyout;

    initial begin
        errors = 0;
        active = 1'b0;
        hsel   = 1'b0;
        haddr  = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hwdata = '0;
    end

    string first_message = "";
    realtime first_time = 0;

    function automatic void report(string text);
        errors++;
        if (first_message == "") begin
            first_message = $sformatf("ahb: %s", text);
            first_time    = $realtime;
        end
        if (errors <= 10) $display("ERROR ahb at %0t: %s", $time, text);
    endfunction

    // One non-sequential transfer.  aborted is set when the fabric reset
    // cuts it off, and the caller decides whether that was expected.
    task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            input bit [2:0] size, output bit [31:0] rdata, output bit response,
                            output bit aborted, input bit select = 1'b1,
                            input bit [1:0] trans = 2'b10);
        int waited;
        bit first_cycle_error;
        rdata    = '0;
        response = 1'b0;
        aborted  = 1'b0;

        // address phase, driven between edges
        @(negedge hclk);
        active = 1'b1;
        hsel   = select;
        haddr  = address;
        htrans = trans;
        hwrite = write;
        hsize  = size;
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (hresetn && !hreadyout && waited < WAIT_LIMIT);
        if (!hresetn) aborted = 1'b1;

        // data phase, driven just after the edge that ended the address phase
        #0.1;
        hsel   = 1'b0;
        haddr  = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hwdata = write ? wdata : 32'd0;
        // an ERROR response takes two cycles, the first with hreadyout low
        first_cycle_error = 1'b0;
        if (!aborted) begin
            waited = 0;
            do begin
                first_cycle_error = hresp && !hreadyout;
                @(posedge hclk);
                waited++;
            end while (hresetn && !hreadyout && waited < WAIT_LIMIT);
            if (!hresetn) aborted = 1'b1;
        end
        rdata    = hrdata;
        response = hresp;
        if (!aborted && response && !first_cycle_error) begin
            report($sformatf("ERROR response to %h without its first cycle", address));
        end
        #0.1;
        hwdata = '0;
        active = 1'b0;
        if (waited >= WAIT_LIMIT) begin
            report($sformatf("transfer to %h held for %0d cycles", address, WAIT_LIMIT));
            aborted = 1'b1;
        end
    endtask

    // Word reads back to back: each address phase overlaps the data phase of
    // the read before it, as AHB-Lite allows.
    task automatic read_block(input bit [11:0] addresses [$], output bit [31:0] values [$],
                              output bit responses [$], output bit aborted);
        int waited;
        values.delete();
        responses.delete();
        aborted = 1'b0;
        if (addresses.size() == 0) return;
        @(negedge hclk);
        active = 1'b1;
        hsel   = 1'b1;
        haddr  = addresses[0];
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize  = 3'd2;
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (hresetn && !hreadyout && waited < WAIT_LIMIT);
        foreach (addresses[index]) begin
            #0.1;
            if (index + 1 < addresses.size()) begin
                haddr  = addresses[index + 1];
                htrans = 2'b10;
            end else begin
                hsel   = 1'b0;
                haddr  = '0;
                htrans = 2'b00;
            end
            waited = 0;
            do begin
                @(posedge hclk);
                waited++;
            end while (hresetn && !hreadyout && waited < WAIT_LIMIT);
            if (!hresetn || waited >= WAIT_LIMIT) begin
                aborted = 1'b1;
                break;
            end
            values.push_back(hrdata);
            responses.push_back(hresp);
        end
        #0.1;
        hsel   = 1'b0;
        haddr  = '0;
        htrans = 2'b00;
        active = 1'b0;
        if (waited >= WAIT_LIMIT) report($sformatf("block read held for %0d cycles", WAIT_LIMIT));
    endtask

    // ------------------------------------------------------------------------
    // Idle bus
    // ------------------------------------------------------------------------

    always @(posedge hclk) begin
        if (!hresetn) begin
            out_of_reset <= 0;
            in_reset     <= in_reset + 1;
            if (in_reset >= 3 && hreadyout) report("hreadyout high while the fabric side is in reset");
        end else begin
            in_reset <= 0;
            if (out_of_reset < 8) out_of_reset <= out_of_reset + 1;
            if (out_of_reset >= 8 && !active && (!hreadyout || hresp)) begin
                report($sformatf("idle bus answered with hreadyout %b hresp %b", hreadyout, hresp));
            end
        end
    end

endmodule
