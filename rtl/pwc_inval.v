// Maintenance port, invalidation sweep over the 64 bank rows, and the init that opens the ports.
module pwc_inval (
    input clk,
    input rst,
    input hold,

    // MAINTENANCE PORT
    input mnt_valid,
    input [1:0] mnt_op,
    input [15:0] mnt_vmid,
    input [15:0] mnt_asid,
    input [47:21] mnt_va,
    output reg mnt_ready,
    output reg mnt_done,
    output mnt_accept,

    // REGISTERED INVALIDATION
    output reg inval_pulse,
    output reg [1:0] inval_op,
    output reg [15:0] inval_vmid,
    output reg [15:0] inval_asid,
    output reg [47:21] inval_va,

    // SWEEP
    output reg sweep_active,
    output reg sweep_read,
    output reg sweep_write,
    output reg sweep_init,
    output reg [5:0] sweep_row,

    // INIT
    input init_start,
    output reg hint_clear_start,
    input hint_clear_done,
    input bist_mode,                           // BIST hold, from the start through drain and run
    output reg open,
    output reg replay_all,
    output reg init_done
);

    // ACCEPTANCE
    // The maintenance inputs reach only these registers and the walkers' copies of the reduced key, because their
    // budget inside the block is short.
    wire accept = mnt_valid & mnt_ready;

    assign mnt_accept = accept;

    always @(posedge clk) begin
        if (rst) begin
            inval_pulse <= 1'b0;
        end else begin
            inval_pulse <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            inval_op <= mnt_op;
            inval_vmid <= mnt_vmid;
            inval_asid <= mnt_asid;
            inval_va <= mnt_va;
        end
    end

    // INIT STATE
    // An init follows every reset and every BIST run, and a new one restarts the rows. It waits for a running sweep,
    // which owns the row counter.
    reg init_pending;
    reg init_wait;
    reg after_reset;                           // the init follows a core reset

    wire last_row = (sweep_row == 6'd63);
    wire inval_sweep = sweep_active & ~sweep_init;
    wire init_begin = init_pending & ~inval_sweep;
    wire init_finish = init_wait & hint_clear_done & ~bist_mode;

    always @(posedge clk) begin
        if (rst) begin
            init_pending <= 1'b1;
        end else if (init_start) begin
            init_pending <= 1'b1;
        end else if (init_begin) begin
            init_pending <= 1'b0;
        end
    end

    // BIST leaves the macros undefined, so an init that BIST overlaps never completes and the next one starts over.
    always @(posedge clk) begin
        if (rst) begin
            init_wait <= 1'b0;
        end else if (init_start | init_begin | bist_mode) begin
            init_wait <= 1'b0;
        end else if (sweep_init & last_row) begin
            init_wait <= 1'b1;
        end else if (init_finish) begin
            init_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            after_reset <= 1'b1;
        end else if (init_finish) begin
            after_reset <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            init_done <= 1'b0;
        end else if (init_start | bist_mode) begin
            init_done <= 1'b0;
        end else if (init_finish) begin
            init_done <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            hint_clear_start <= 1'b0;
        end else begin
            hint_clear_start <= init_begin;
        end
    end

    // SWEEP SEQUENCER
    // An invalidation reads row r in one cycle and writes it back in the next, from row 0 in the cycle after
    // acceptance. The init writes a zero row every cycle.
    always @(posedge clk) begin
        if (rst) begin
            sweep_active <= 1'b0;
            sweep_read <= 1'b0;
            sweep_write <= 1'b0;
            sweep_init <= 1'b0;
        end else if (accept) begin
            sweep_active <= 1'b1;
            sweep_read <= 1'b1;
        end else if (sweep_read) begin
            sweep_read <= 1'b0;
            sweep_write <= 1'b1;
        end else if (sweep_write) begin
            sweep_write <= 1'b0;
            sweep_read <= ~last_row;
            sweep_active <= ~last_row;
        end else if (init_begin) begin
            sweep_active <= 1'b1;
            sweep_init <= 1'b1;
        end else if (sweep_init & last_row) begin
            sweep_active <= 1'b0;
            sweep_init <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sweep_row <= 6'd0;
        end else if (accept | init_begin) begin
            sweep_row <= 6'd0;
        end else if (sweep_init | sweep_write) begin
            sweep_row <= sweep_row + 6'd1;
        end
    end

    // COMPLETION
    // The init after a core reset also completes an invalidation that the reset cut short.
    always @(posedge clk) begin
        if (rst) begin
            mnt_done <= 1'b0;
            replay_all <= 1'b0;
        end else begin
            mnt_done <= (sweep_write & last_row) | (init_finish & after_reset);
            replay_all <= init_finish & after_reset;
        end
    end

    // READIES
    // open rises with the all-ones replay, so the registered readies behind it rise in the next cycle.
    always @(posedge clk) begin
        if (rst) begin
            open <= 1'b0;
        end else begin
            open <= (init_done | init_finish) & ~init_start & ~hold & ~bist_mode;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mnt_ready <= 1'b0;
        end else begin
            mnt_ready <= open & ~hold & ~accept & ~sweep_active;
        end
    end

endmodule
