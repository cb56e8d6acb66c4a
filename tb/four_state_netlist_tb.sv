`timescale 1ns/1ps

// Four-state reset check of a routed colorado_fei netlist, with the outputs of its spare cells
module four_state_netlist_tb;

    logic        clk;
    logic        rst_n;
    logic        cfg_clk;
    logic        cfg_rst_n;
    logic        in_ready;
    logic        out_valid;
    logic [47:0] out_data;
    logic        out_start;
    logic        out_end;
    logic [15:0] out_verdict;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [15:0] scan_out;
    int          errors;
    int          spare_outputs;
    int          spare_errors;

    colorado_fei dut (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .in_valid(1'b0),
        .in_ready(in_ready),
        .in_data(48'h0),
        .in_start(1'b0),
        .in_end(1'b0),
        .in_desc(32'h0),
        .out_valid(out_valid),
        .out_ready(1'b1),
        .out_data(out_data),
        .out_start(out_start),
        .out_end(out_end),
        .out_verdict(out_verdict),
        .reg_req(1'b0),
        .reg_ack(reg_ack),
        .reg_write(1'b0),
        .reg_addr(8'h0),
        .reg_wdata(32'h0),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(16'h0),
        .scan_out(scan_out)
    );

    initial begin
        clk = 1'b0;
        forever #3.125 clk = ~clk;
    end

    initial begin
        cfg_clk = 1'b0;
        #7.3;
        forever #10.0 cfg_clk = ~cfg_clk;
    end

    // scan_out is left out: in the netlist it is the last flop of each chain, and every
    // chain ends on a register without reset, so it stays unknown until data reaches
    // that flop. It is read only while shifting. The run prints it as a listed miss.
    task automatic check_controls(input string when);
        if ($isunknown({in_ready, out_valid, out_start, out_end, reg_ack})) begin
            errors++;
            $error("%s: unknown control output: in_ready %b out_valid %b out_start %b out_end %b reg_ack %b",
                   when, in_ready, out_valid, out_start, out_end, reg_ack);
        end
    endtask

    task automatic check_spare(input string name, input logic level);
        spare_outputs++;
        if ($isunknown(level)) begin
            spare_errors++;
            if (spare_errors <= 20) begin
                $error("spare output %s is %b after reset", name, level);
            end
        end
    endtask

    // The list of spare outputs is written from the netlist by the run script
    task automatic check_spares();
        `include "spare_outputs.svh"
    endtask

    // +no_reset leaves both resets high, to show that the check fails
    initial begin
        errors = 0;
        spare_outputs = 0;
        spare_errors = 0;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        #1;
        if (!$test$plusargs("no_reset")) begin
            rst_n = 1'b0;
            cfg_rst_n = 1'b0;
        end
        #100;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;

        // Past the two synchronizer flops and the 16-cycle stretch
        repeat (24) @(posedge clk);
        for (int sample = 0; sample < 16; sample++) begin
            @(negedge clk);
            check_controls($sformatf("cycle %0d after reset", 24 + sample));
            if (errors > 0) begin
                break;
            end
        end

        if ($isunknown(scan_out)) begin
            $display("LISTED scan_out is %b after reset (chains end on registers without reset)", scan_out);
        end

        check_spares();
        if (spare_errors > 0) begin
            errors++;
        end
        $display("spare outputs checked: %0d, unknown: %0d", spare_outputs, spare_errors);

        if (errors == 0) begin
            $display("four-state netlist check passed: in_ready %b out_valid %b reg_ack %b", in_ready, out_valid, reg_ack);
        end
        $finish;
    end

endmodule
