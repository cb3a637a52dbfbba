// Scan shift bench
`timescale 1ns/1ps

module tb_scan_shift;

    localparam CHAINS     = 16;
    localparam MAX_CYCLES = 4096;
    localparam PERIOD     = 5.0;
    localparam MIN_COMPARE = 64;

    reg               clk;
    reg               pclk;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire              q_ready;
    wire              win_ready;
    wire              res_valid;
    wire [255:0]      res_data;
    wire [63:0]       res_side;
    wire [31:0]       apb_prdata;
    wire              apb_pready;
    wire              apb_pslverr;

    ulva_tka dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .q_valid     (1'b0),
        .q_ready     (q_ready),
        .q_data      (128'd0),
        .win_valid   (1'b0),
        .win_ready   (win_ready),
        .win_addr    (11'd0),
        .win_data    (256'd0),
        .res_valid   (res_valid),
        .res_ready   (1'b0),
        .res_data    (res_data),
        .res_side    (res_side),
        .pclk        (pclk),
        .presetn     (1'b1),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
    reg [31:0]       random_state;
    integer          cycles;
    integer          cycle;
    integer          chain;
    integer          lag;
    integer          index;
    integer          found;
    integer          lost;
    reg              polarity;
    reg              matched;

    // Both clocks shift at 5 ns and in phase
    initial begin
        clk = 1'b0;
        pclk = 1'b0;
        forever begin
            #(PERIOD / 2.0);
            clk = ~clk;
            pclk = ~pclk;
        end
    end

    function automatic [31:0] next_random(input [31:0] state);
        next_random = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    initial begin
        cycles = 0;
        if (!$value$plusargs("cycles=%d", cycles) || cycles < MIN_COMPARE || cycles > MAX_CYCLES) begin
            $display("SHIFT FAIL: +cycles=N is missing or outside %0d to %0d", MIN_COMPARE, MAX_CYCLES);
            $finish;
        end
        $display("Shifting %0d cycles through %0d chains at %0.1f ns", cycles, CHAINS, PERIOD);

        // Sample scan_out before each rising edge, then drive the next bits.
        // The flops start unknown, so a chain shows its pattern only after
        // exactly as many edges as it has flops.
        random_state = 32'h1D872B41;
        scan_in = {CHAINS{1'bx}};
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            seen[cycle] = scan_out;
            random_state = next_random(random_state);
            scan_in = random_state[CHAINS-1:0] ^ random_state[31:31-CHAINS+1];
            sent[cycle] = scan_in;
            if (cycle % 256 == 0) begin
                $display("[%0.1f ns] shift cycle %0d", $realtime, cycle);
            end
        end
        $display("SHIFT DONE %0d cycles", cycles);

        // Find each chain's length as the smallest lag at which every later
        // output bit equals the bit sent that many cycles before
        lost = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found = -1;
            polarity = 1'b0;
            for (lag = 1; lag <= cycles - MIN_COMPARE && found < 0; lag = lag + 1) begin
                polarity = seen[lag][chain] ^ sent[0][chain];
                matched = 1'b1;
                for (index = lag; index < cycles && matched; index = index + 1) begin
                    if (seen[index][chain] === 1'bx || seen[index][chain] === 1'bz ||
                        seen[index][chain] !== (sent[index - lag][chain] ^ polarity)) begin
                        matched = 1'b0;
                    end
                end
                if (matched) begin
                    found = lag;
                end
            end
            if (found < 0) begin
                $display("CHAIN %0d lost", chain);
                lost = lost + 1;
            end else begin
                $display("CHAIN %0d length %0d inverted %0d", chain, found, polarity);
            end
        end
        $display("%0d of %0d chains shifted their pattern out", CHAINS - lost, CHAINS);
        $finish;
    end

endmodule
