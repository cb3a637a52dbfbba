// Known control outputs after reset
`timescale 1ns/1ps

module tb_reset_known_outputs;

    parameter KEYS_PER_CYCLE = 4;

    localparam real CLK_PERIOD   = 0.9375;
    localparam real PCLK_PERIOD  = 10.0;
    localparam real RESET_LENGTH = 40.0;
    localparam      CLK_SETTLE   = 4;
    localparam      PCLK_SETTLE  = 2;
    localparam real RUN_LENGTH   = 2000.0;

    reg          clk;
    reg          rst_n;
    reg          q_valid;
    wire         q_ready;
    reg  [127:0] q_data;
    reg          win_valid;
    wire         win_ready;
    reg  [10:0]  win_addr;
    reg  [255:0] win_data;
    wire         res_valid;
    reg          res_ready;
    wire [255:0] res_data;
    wire [63:0]  res_side;
    reg          pclk;
    reg          presetn;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

`ifdef GATE_LEVEL
    ulva_tka dut (
`else
    ulva_tka #(.KEYS_PER_CYCLE(KEYS_PER_CYCLE)) dut (
`endif
        .clk         (clk),
        .rst_n       (rst_n),
        .q_valid     (q_valid),
        .q_ready     (q_ready),
        .q_data      (q_data),
        .win_valid   (win_valid),
        .win_ready   (win_ready),
        .win_addr    (win_addr),
        .win_data    (win_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_side    (res_side),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    real    release_ns;
    reg     clk_checking;
    reg     pclk_checking;
    integer clk_checks;
    integer pclk_checks;
    integer unknown;
    integer data_unknown;
    reg     [31:0] read_data;

    // Clocks
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_PERIOD / 2.0) clk = ~clk;
        end
    end

    initial begin
        pclk = 1'b0;
        #(PCLK_PERIOD * 0.37);
        forever begin
            #(PCLK_PERIOD / 2.0) pclk = ~pclk;
        end
    end

    // Check the core's control outputs before every clk edge
    always @(negedge clk) begin
        if (clk_checking) begin
            clk_checks = clk_checks + 1;
            if ($isunknown({q_ready, win_ready, res_valid})) begin
                unknown = unknown + 1;
                if (unknown <= 10) begin
                    $display("[%0.3f ns] unknown: q_ready %b win_ready %b res_valid %b",
                             $realtime, q_ready, win_ready, res_valid);
                end
            end
            if ($isunknown({res_data, res_side}) && res_valid === 1'b1) begin
                data_unknown = data_unknown + 1;
            end
        end
    end

    // Check the APB outputs before every pclk edge
    always @(negedge pclk) begin
        if (pclk_checking) begin
            pclk_checks = pclk_checks + 1;
            if ($isunknown({apb_pready, apb_pslverr})) begin
                unknown = unknown + 1;
                if (unknown <= 10) begin
                    $display("[%0.3f ns] unknown: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
                end
            end
            if ($isunknown(apb_prdata) && apb_pready === 1'b1) begin
                data_unknown = data_unknown + 1;
            end
        end
    end

    task automatic apb_access(input reg write, input [11:0] address, input [31:0] data);
        integer waited;
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waited = 0;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && waited < 100) begin
            waited = waited + 1;
            @(posedge pclk);
        end
        read_data = apb_prdata;
        $display("[%0.1f ns] APB %s 0x%03h: pready %b pslverr %b prdata %h after %0d waits",
                 $realtime, write ? "write" : "read", address, apb_pready, apb_pslverr, read_data, waited);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_paddr <= 12'hxxx;
        apb_pwdata <= 32'hxxxxxxxx;
    endtask

    initial begin
        clk_checking = 1'b0;
        pclk_checking = 1'b0;
        clk_checks = 0;
        pclk_checks = 0;
        unknown = 0;
        data_unknown = 0;

        // Start with both resets asserted and every data input unknown
        rst_n = 1'b0;
        presetn = 1'b0;
        q_valid = 1'b0;
        q_data = {128{1'bx}};
        win_valid = 1'b0;
        win_addr = {11{1'bx}};
        win_data = {256{1'bx}};
        res_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = {12{1'bx}};
        apb_pwdata = {32{1'bx}};
        scan_in = {16{1'bx}};
        $display("[%0.1f ns] both resets asserted for %0.1f ns", $realtime, RESET_LENGTH);

        // Release both resets after their minimum length
        #(RESET_LENGTH);
        rst_n = 1'b1;
        presetn = 1'b1;
        release_ns = $realtime;
        $display("[%0.1f ns] both resets released", $realtime);

        // Start checking a few cycles after release
        fork
            begin
                repeat (CLK_SETTLE) @(posedge clk);
                clk_checking = 1'b1;
                $display("[%0.1f ns] checking q_ready, win_ready and res_valid", $realtime);
            end
            begin
                repeat (PCLK_SETTLE) @(posedge pclk);
                pclk_checking = 1'b1;
                $display("[%0.1f ns] checking apb_pready and apb_pslverr", $realtime);
            end
        join

        // Reach a core register, a register of the APB side and a bad address
        #200.0;
        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b1, 12'h00C, 32'hA5C3_0F96);
        apb_access(1'b0, 12'h00C, 32'd0);
        apb_access(1'b0, 12'h0F0, 32'd0);
        #(RUN_LENGTH - ($realtime - release_ns));

        $display("Checked %0d clk cycles and %0d pclk cycles up to %0.1f ns after release",
                 clk_checks, pclk_checks, $realtime - release_ns);
        $display("Data outputs unknown while valid or ready: %0d samples", data_unknown);
        if (clk_checks == 0 || pclk_checks == 0) begin
            $display("RESET CHECK FAIL: no output was checked");
        end else if (unknown != 0) begin
            $display("RESET CHECK FAIL: %0d samples with an unknown control output", unknown);
        end else begin
            $display("RESET CHECK PASS: no unknown control output from %0d clk and %0d pclk cycles after release",
                     CLK_SETTLE, PCLK_SETTLE);
        end
        $finish;
    end

endmodule
