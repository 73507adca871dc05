// Power run top

module power_bench;

    lakebed_det_tb bench ();

    string path;

    // Start the dump when the bench opens its window
    initial begin
        if ($value$plusargs("dump=%s", path)) begin
            wait (bench.window_start_ns != 0.0);
            $display("power_bench: dumping from %0.3f ns into %s", $realtime, path);
            $dumpfile(path);
            $dumpvars(1, bench.dut);
        end
    end

endmodule
