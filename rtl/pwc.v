// Top of the page-walk cache: resets, the lookup datapath, fills, invalidation, hint store, AHB, TAP and MBIST.
module pwc #(
    parameter UPPER_ENTRIES = 10
) (
    input core_clk,
    input ahb_clk,
    input tck,
    input core_rst_n,
    input ahb_rst_n,
    input trst_n,

    // WALKER 0
    input wlk0_req_valid,
    output wlk0_req_ready,
    input [47:21] wlk0_req_va,
    input [1:0] wlk0_req_level,
    input [15:0] wlk0_req_asid,
    input [15:0] wlk0_req_vmid,
    input [4:0] wlk0_req_walk,
    output wlk0_rsp_valid,
    output [4:0] wlk0_rsp_walk,
    output wlk0_rsp_hit,
    output [1:0] wlk0_rsp_level,
    output [47:12] wlk0_rsp_ptr,
    output [4:0] wlk0_rsp_attr,
    output [31:0] wlk0_replay,

    // WALKER 1
    input wlk1_req_valid,
    output wlk1_req_ready,
    input [47:21] wlk1_req_va,
    input [1:0] wlk1_req_level,
    input [15:0] wlk1_req_asid,
    input [15:0] wlk1_req_vmid,
    input [4:0] wlk1_req_walk,
    output wlk1_rsp_valid,
    output [4:0] wlk1_rsp_walk,
    output wlk1_rsp_hit,
    output [1:0] wlk1_rsp_level,
    output [47:12] wlk1_rsp_ptr,
    output [4:0] wlk1_rsp_attr,
    output [31:0] wlk1_replay,

    // WALKER 2
    input wlk2_req_valid,
    output wlk2_req_ready,
    input [47:21] wlk2_req_va,
    input [1:0] wlk2_req_level,
    input [15:0] wlk2_req_asid,
    input [15:0] wlk2_req_vmid,
    input [4:0] wlk2_req_walk,
    output wlk2_rsp_valid,
    output [4:0] wlk2_rsp_walk,
    output wlk2_rsp_hit,
    output [1:0] wlk2_rsp_level,
    output [47:12] wlk2_rsp_ptr,
    output [4:0] wlk2_rsp_attr,
    output [31:0] wlk2_replay,

    // WALKER 3
    input wlk3_req_valid,
    output wlk3_req_ready,
    input [47:21] wlk3_req_va,
    input [1:0] wlk3_req_level,
    input [15:0] wlk3_req_asid,
    input [15:0] wlk3_req_vmid,
    input [4:0] wlk3_req_walk,
    output wlk3_rsp_valid,
    output [4:0] wlk3_rsp_walk,
    output wlk3_rsp_hit,
    output [1:0] wlk3_rsp_level,
    output [47:12] wlk3_rsp_ptr,
    output [4:0] wlk3_rsp_attr,
    output [31:0] wlk3_replay,

    // FILL
    input fill_valid,
    output fill_ready,
    input [127:0] fill_data,
    input [1:0] fill_walker,
    input [4:0] fill_walk,

    // MAINTENANCE
    input mnt_valid,
    output mnt_ready,
    input [1:0] mnt_op,
    input [15:0] mnt_vmid,
    input [15:0] mnt_asid,
    input [47:21] mnt_va,
    output mnt_done,

    // AHB-LITE
    input ahb_hsel,
    input [11:0] ahb_haddr,
    input [1:0] ahb_htrans,
    input ahb_hwrite,
    input [2:0] ahb_hsize,
    input [31:0] ahb_hwdata,
    input ahb_hready,
    output ahb_hreadyout,
    output [31:0] ahb_hrdata,
    output ahb_hresp,

    // TAP
    input tms,
    input tdi,
    output tdo,

    // SCAN
    input test_mode,
    input scan_en,
    input [11:0] scan_in,
    output [11:0] scan_out
);

    // RESETS
    // Each synchronized reset first lowers the readies (hold), and the logic is reset one cycle later.
    wire core_hold;
    reg core_rst;
    wire ahb_hold;
    reg ahb_rst;

    pwc_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .rst(core_hold)
    );

    always @(posedge core_clk) begin
        core_rst <= core_hold;
    end

    pwc_reset_sync u_ahb_reset (
        .clk(ahb_clk),
        .rst_n(ahb_rst_n),
        .rst(ahb_hold)
    );

    always @(posedge ahb_clk) begin
        ahb_rst <= ahb_hold;
    end

    wire core_in_reset = core_hold | core_rst;

    // SIGNALS
    wire open;
    wire mnt_accept;
    wire inval_pulse;
    wire [1:0] inval_op;
    wire [15:0] inval_vmid;
    wire [15:0] inval_asid;
    wire [47:21] inval_va;
    wire sweep_active;
    wire sweep_read;
    wire sweep_write;
    wire sweep_init;
    wire [5:0] sweep_row;
    wire replay_all;
    wire init_done;
    wire hint_clear_start;
    wire hint_clear_done;
    wire [3:0] accept_valid;
    wire [19:0] accept_walk;
    wire [3:0] head_valid;
    wire [11:0] head_bank;
    wire [23:0] head_row;
    wire [3:0] head_needs_bank;
    wire [243:0] head_key;
    wire [3:0] grant;
    wire [3:0] search_valid;
    wire [3:0] upper_hit;
    wire [143:0] upper_ptr;
    wire [19:0] upper_attr;
    wire [3:0] upper_shared;
    wire [3:0] upper_parity_error;
    wire [3:0] record_valid;
    wire [19:0] record_walk;
    wire [7:0] record_level;
    wire [107:0] record_va;
    wire [63:0] record_asid;
    wire [63:0] record_vmid;
    wire [3:0] record_shared;
    wire [7:0] lookup_valid;
    wire [15:0] lookup_port;
    wire [47:0] lookup_row;
    wire [487:0] lookup_key;
    wire [7:0] result_valid;
    wire [15:0] result_port;
    wire [7:0] result_hit;
    wire [287:0] result_ptr;
    wire [39:0] result_attr;
    wire [7:0] result_shared;
    wire [7:0] bank_parity_error;
    wire [7:0] bank_reserved;
    wire [7:0] bank_fill_load;
    wire [5:0] bank_fill_row;
    wire [127:0] bank_fill_entry;
    wire [7:0] bank_fill_busy;
    wire [7:0] bank_fill_idle;
    wire upper_fill_valid;
    wire [127:0] upper_fill_entry;
    wire [1:0] stale_walker;
    wire [4:0] stale_walk;
    wire stale_bit;
    wire hint_read_valid;
    wire [7:0] hint_read_index;
    wire hint_read_grant;
    wire [31:0] hint_read_data;
    wire core_req_valid;
    wire core_req_write;
    wire [11:2] core_req_addr;
    wire [31:0] core_req_wdata;
    wire core_resp_valid;
    wire [31:0] core_resp_rdata;
    wire bist_mode;
    wire bist_hold;
    wire [3:0] port_busy;
    wire datapath_idle;
    wire fill_busy;
    wire upper_fill_hint;
    wire upper_fill_parity_hint;
    wire bist_clear;
    wire bist_read;
    wire bist_write;
    wire [7:0] bist_addr;
    wire bist_data;
    wire bist_checker;
    wire [8:0] bist_fail;
    wire bist_end;
    wire mbist_abort;
    wire mbist_run;
    wire mbist_running;
    wire mbist_done;
    wire mbist_pass;
    wire [8:0] mbist_fail;
    wire [15:0] mbist_cycles;
    wire [127:0] replay;

    // LOOKUP PORTS
    pwc_port #(
        .PORT(0)
    ) u_port0 (
        .clk(core_clk),
        .rst(core_rst),
        .hold(core_hold),
        .open(open),
        .req_valid(wlk0_req_valid),
        .req_va(wlk0_req_va),
        .req_level(wlk0_req_level),
        .req_asid(wlk0_req_asid),
        .req_vmid(wlk0_req_vmid),
        .req_walk(wlk0_req_walk),
        .req_ready(wlk0_req_ready),
        .accept_valid(accept_valid[0]),
        .accept_walk(accept_walk[4:0]),
        .head_valid(head_valid[0]),
        .head_bank(head_bank[2:0]),
        .head_row(head_row[5:0]),
        .head_needs_bank(head_needs_bank[0]),
        .head_key(head_key[60:0]),
        .grant(grant[0]),
        .upper_search_valid(search_valid[0]),
        .upper_hit(upper_hit[0]),
        .upper_ptr(upper_ptr[35:0]),
        .upper_attr(upper_attr[4:0]),
        .upper_shared(upper_shared[0]),
        .bank_result_valid(result_valid),
        .bank_result_port(result_port),
        .bank_result_hit(result_hit),
        .bank_result_ptr(result_ptr),
        .bank_result_attr(result_attr),
        .bank_result_shared(result_shared),
        .inval_pulse(inval_pulse),
        .rsp_valid(wlk0_rsp_valid),
        .rsp_walk(wlk0_rsp_walk),
        .rsp_hit(wlk0_rsp_hit),
        .rsp_level(wlk0_rsp_level),
        .rsp_ptr(wlk0_rsp_ptr),
        .rsp_attr(wlk0_rsp_attr),
        .record_valid(record_valid[0]),
        .record_walk(record_walk[4:0]),
        .record_level(record_level[1:0]),
        .record_va(record_va[26:0]),
        .record_asid(record_asid[15:0]),
        .record_vmid(record_vmid[15:0]),
        .record_shared(record_shared[0]),
        .busy(port_busy[0])
    );

    pwc_port #(
        .PORT(1)
    ) u_port1 (
        .clk(core_clk),
        .rst(core_rst),
        .hold(core_hold),
        .open(open),
        .req_valid(wlk1_req_valid),
        .req_va(wlk1_req_va),
        .req_level(wlk1_req_level),
        .req_asid(wlk1_req_asid),
        .req_vmid(wlk1_req_vmid),
        .req_walk(wlk1_req_walk),
        .req_ready(wlk1_req_ready),
        .accept_valid(accept_valid[1]),
        .accept_walk(accept_walk[9:5]),
        .head_valid(head_valid[1]),
        .head_bank(head_bank[5:3]),
        .head_row(head_row[11:6]),
        .head_needs_bank(head_needs_bank[1]),
        .head_key(head_key[121:61]),
        .grant(grant[1]),
        .upper_search_valid(search_valid[1]),
        .upper_hit(upper_hit[1]),
        .upper_ptr(upper_ptr[71:36]),
        .upper_attr(upper_attr[9:5]),
        .upper_shared(upper_shared[1]),
        .bank_result_valid(result_valid),
        .bank_result_port(result_port),
        .bank_result_hit(result_hit),
        .bank_result_ptr(result_ptr),
        .bank_result_attr(result_attr),
        .bank_result_shared(result_shared),
        .inval_pulse(inval_pulse),
        .rsp_valid(wlk1_rsp_valid),
        .rsp_walk(wlk1_rsp_walk),
        .rsp_hit(wlk1_rsp_hit),
        .rsp_level(wlk1_rsp_level),
        .rsp_ptr(wlk1_rsp_ptr),
        .rsp_attr(wlk1_rsp_attr),
        .record_valid(record_valid[1]),
        .record_walk(record_walk[9:5]),
        .record_level(record_level[3:2]),
        .record_va(record_va[53:27]),
        .record_asid(record_asid[31:16]),
        .record_vmid(record_vmid[31:16]),
        .record_shared(record_shared[1]),
        .busy(port_busy[1])
    );

    pwc_port #(
        .PORT(2)
    ) u_port2 (
        .clk(core_clk),
        .rst(core_rst),
        .hold(core_hold),
        .open(open),
        .req_valid(wlk2_req_valid),
        .req_va(wlk2_req_va),
        .req_level(wlk2_req_level),
        .req_asid(wlk2_req_asid),
        .req_vmid(wlk2_req_vmid),
        .req_walk(wlk2_req_walk),
        .req_ready(wlk2_req_ready),
        .accept_valid(accept_valid[2]),
        .accept_walk(accept_walk[14:10]),
        .head_valid(head_valid[2]),
        .head_bank(head_bank[8:6]),
        .head_row(head_row[17:12]),
        .head_needs_bank(head_needs_bank[2]),
        .head_key(head_key[182:122]),
        .grant(grant[2]),
        .upper_search_valid(search_valid[2]),
        .upper_hit(upper_hit[2]),
        .upper_ptr(upper_ptr[107:72]),
        .upper_attr(upper_attr[14:10]),
        .upper_shared(upper_shared[2]),
        .bank_result_valid(result_valid),
        .bank_result_port(result_port),
        .bank_result_hit(result_hit),
        .bank_result_ptr(result_ptr),
        .bank_result_attr(result_attr),
        .bank_result_shared(result_shared),
        .inval_pulse(inval_pulse),
        .rsp_valid(wlk2_rsp_valid),
        .rsp_walk(wlk2_rsp_walk),
        .rsp_hit(wlk2_rsp_hit),
        .rsp_level(wlk2_rsp_level),
        .rsp_ptr(wlk2_rsp_ptr),
        .rsp_attr(wlk2_rsp_attr),
        .record_valid(record_valid[2]),
        .record_walk(record_walk[14:10]),
        .record_level(record_level[5:4]),
        .record_va(record_va[80:54]),
        .record_asid(record_asid[47:32]),
        .record_vmid(record_vmid[47:32]),
        .record_shared(record_shared[2]),
        .busy(port_busy[2])
    );

    pwc_port #(
        .PORT(3)
    ) u_port3 (
        .clk(core_clk),
        .rst(core_rst),
        .hold(core_hold),
        .open(open),
        .req_valid(wlk3_req_valid),
        .req_va(wlk3_req_va),
        .req_level(wlk3_req_level),
        .req_asid(wlk3_req_asid),
        .req_vmid(wlk3_req_vmid),
        .req_walk(wlk3_req_walk),
        .req_ready(wlk3_req_ready),
        .accept_valid(accept_valid[3]),
        .accept_walk(accept_walk[19:15]),
        .head_valid(head_valid[3]),
        .head_bank(head_bank[11:9]),
        .head_row(head_row[23:18]),
        .head_needs_bank(head_needs_bank[3]),
        .head_key(head_key[243:183]),
        .grant(grant[3]),
        .upper_search_valid(search_valid[3]),
        .upper_hit(upper_hit[3]),
        .upper_ptr(upper_ptr[143:108]),
        .upper_attr(upper_attr[19:15]),
        .upper_shared(upper_shared[3]),
        .bank_result_valid(result_valid),
        .bank_result_port(result_port),
        .bank_result_hit(result_hit),
        .bank_result_ptr(result_ptr),
        .bank_result_attr(result_attr),
        .bank_result_shared(result_shared),
        .inval_pulse(inval_pulse),
        .rsp_valid(wlk3_rsp_valid),
        .rsp_walk(wlk3_rsp_walk),
        .rsp_hit(wlk3_rsp_hit),
        .rsp_level(wlk3_rsp_level),
        .rsp_ptr(wlk3_rsp_ptr),
        .rsp_attr(wlk3_rsp_attr),
        .record_valid(record_valid[3]),
        .record_walk(record_walk[19:15]),
        .record_level(record_level[7:6]),
        .record_va(record_va[107:81]),
        .record_asid(record_asid[63:48]),
        .record_vmid(record_vmid[63:48]),
        .record_shared(record_shared[3]),
        .busy(port_busy[3])
    );

    // SCHEDULER
    pwc_sched u_sched (
        .clk(core_clk),
        .rst(core_rst),
        .head_valid(head_valid),
        .head_bank(head_bank),
        .head_row(head_row),
        .head_needs_bank(head_needs_bank),
        .head_key(head_key),
        .grant(grant),
        .bank_reserved(bank_reserved),
        .sweep_active(sweep_active),
        .lookup_valid(lookup_valid),
        .lookup_port(lookup_port),
        .lookup_row(lookup_row),
        .lookup_key(lookup_key)
    );

    // BANKS
    pwc_bank u_bank0 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[0]),
        .lookup_port(lookup_port[1:0]),
        .lookup_row(lookup_row[5:0]),
        .lookup_key(lookup_key[60:0]),
        .result_valid(result_valid[0]),
        .result_port(result_port[1:0]),
        .result_hit(result_hit[0]),
        .result_ptr(result_ptr[35:0]),
        .result_attr(result_attr[4:0]),
        .result_shared(result_shared[0]),
        .parity_error(bank_parity_error[0]),
        .fill_load(bank_fill_load[0]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[0]),
        .fill_idle(bank_fill_idle[0]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[0]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[0])
    );

    pwc_bank u_bank1 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[1]),
        .lookup_port(lookup_port[3:2]),
        .lookup_row(lookup_row[11:6]),
        .lookup_key(lookup_key[121:61]),
        .result_valid(result_valid[1]),
        .result_port(result_port[3:2]),
        .result_hit(result_hit[1]),
        .result_ptr(result_ptr[71:36]),
        .result_attr(result_attr[9:5]),
        .result_shared(result_shared[1]),
        .parity_error(bank_parity_error[1]),
        .fill_load(bank_fill_load[1]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[1]),
        .fill_idle(bank_fill_idle[1]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[1]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[1])
    );

    pwc_bank u_bank2 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[2]),
        .lookup_port(lookup_port[5:4]),
        .lookup_row(lookup_row[17:12]),
        .lookup_key(lookup_key[182:122]),
        .result_valid(result_valid[2]),
        .result_port(result_port[5:4]),
        .result_hit(result_hit[2]),
        .result_ptr(result_ptr[107:72]),
        .result_attr(result_attr[14:10]),
        .result_shared(result_shared[2]),
        .parity_error(bank_parity_error[2]),
        .fill_load(bank_fill_load[2]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[2]),
        .fill_idle(bank_fill_idle[2]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[2]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[2])
    );

    pwc_bank u_bank3 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[3]),
        .lookup_port(lookup_port[7:6]),
        .lookup_row(lookup_row[23:18]),
        .lookup_key(lookup_key[243:183]),
        .result_valid(result_valid[3]),
        .result_port(result_port[7:6]),
        .result_hit(result_hit[3]),
        .result_ptr(result_ptr[143:108]),
        .result_attr(result_attr[19:15]),
        .result_shared(result_shared[3]),
        .parity_error(bank_parity_error[3]),
        .fill_load(bank_fill_load[3]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[3]),
        .fill_idle(bank_fill_idle[3]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[3]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[3])
    );

    pwc_bank u_bank4 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[4]),
        .lookup_port(lookup_port[9:8]),
        .lookup_row(lookup_row[29:24]),
        .lookup_key(lookup_key[304:244]),
        .result_valid(result_valid[4]),
        .result_port(result_port[9:8]),
        .result_hit(result_hit[4]),
        .result_ptr(result_ptr[179:144]),
        .result_attr(result_attr[24:20]),
        .result_shared(result_shared[4]),
        .parity_error(bank_parity_error[4]),
        .fill_load(bank_fill_load[4]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[4]),
        .fill_idle(bank_fill_idle[4]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[4]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[4])
    );

    pwc_bank u_bank5 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[5]),
        .lookup_port(lookup_port[11:10]),
        .lookup_row(lookup_row[35:30]),
        .lookup_key(lookup_key[365:305]),
        .result_valid(result_valid[5]),
        .result_port(result_port[11:10]),
        .result_hit(result_hit[5]),
        .result_ptr(result_ptr[215:180]),
        .result_attr(result_attr[29:25]),
        .result_shared(result_shared[5]),
        .parity_error(bank_parity_error[5]),
        .fill_load(bank_fill_load[5]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[5]),
        .fill_idle(bank_fill_idle[5]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[5]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[5])
    );

    pwc_bank u_bank6 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[6]),
        .lookup_port(lookup_port[13:12]),
        .lookup_row(lookup_row[41:36]),
        .lookup_key(lookup_key[426:366]),
        .result_valid(result_valid[6]),
        .result_port(result_port[13:12]),
        .result_hit(result_hit[6]),
        .result_ptr(result_ptr[251:216]),
        .result_attr(result_attr[34:30]),
        .result_shared(result_shared[6]),
        .parity_error(bank_parity_error[6]),
        .fill_load(bank_fill_load[6]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[6]),
        .fill_idle(bank_fill_idle[6]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[6]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[6])
    );

    pwc_bank u_bank7 (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid[7]),
        .lookup_port(lookup_port[15:14]),
        .lookup_row(lookup_row[47:42]),
        .lookup_key(lookup_key[487:427]),
        .result_valid(result_valid[7]),
        .result_port(result_port[15:14]),
        .result_hit(result_hit[7]),
        .result_ptr(result_ptr[287:252]),
        .result_attr(result_attr[39:35]),
        .result_shared(result_shared[7]),
        .parity_error(bank_parity_error[7]),
        .fill_load(bank_fill_load[7]),
        .fill_row(bank_fill_row),
        .fill_entry(bank_fill_entry),
        .fill_busy(bank_fill_busy[7]),
        .fill_idle(bank_fill_idle[7]),
        .fill_drop(inval_pulse),
        .reserved(bank_reserved[7]),
        .sweep_read(sweep_read),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[7])
    );

    // UPPER ARRAY
    // The search key is the head key of each port: va[47:39], asid and vmid.
    pwc_upper #(
        .UPPER_ENTRIES(UPPER_ENTRIES)
    ) u_upper (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .search_valid(search_valid),
        .search_va({head_key[241:233], head_key[180:172], head_key[119:111], head_key[58:50]}),
        .search_asid({head_key[214:199], head_key[153:138], head_key[92:77], head_key[31:16]}),
        .search_vmid({head_key[198:183], head_key[137:122], head_key[76:61], head_key[15:0]}),
        .result_hit(upper_hit),
        .result_ptr(upper_ptr),
        .result_attr(upper_attr),
        .result_shared(upper_shared),
        .parity_error(upper_parity_error),
        .fill_valid(upper_fill_valid),
        .fill_entry(upper_fill_entry),
        .fill_hint(upper_fill_hint),
        .fill_parity_hint(upper_fill_parity_hint),
        .inval_pulse(inval_pulse),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va)
    );

    // WALK SLOTS
    pwc_walks u_walks (
        .clk(core_clk),
        .rst(core_rst),
        .accept_valid(accept_valid),
        .accept_walk(accept_walk),
        .record_valid(record_valid),
        .record_walk(record_walk),
        .record_level(record_level),
        .record_va(record_va),
        .record_asid(record_asid),
        .record_vmid(record_vmid),
        .record_shared(record_shared),
        .mnt_accept(mnt_accept),
        .mnt_op(mnt_op),
        .mnt_vmid(mnt_vmid),
        .mnt_asid(mnt_asid),
        .mnt_va(mnt_va),
        .replay_all(replay_all),
        .replay(replay),
        .stale_walker(stale_walker),
        .stale_walk(stale_walk),
        .stale_bit(stale_bit)
    );

    assign wlk0_replay = replay[31:0];
    assign wlk1_replay = replay[63:32];
    assign wlk2_replay = replay[95:64];
    assign wlk3_replay = replay[127:96];

    // FILL PIPELINE
    pwc_fill u_fill (
        .clk(core_clk),
        .rst(core_rst),
        .hold(core_hold),
        .open(open),
        .fill_valid(fill_valid),
        .fill_data(fill_data),
        .fill_walker(fill_walker),
        .fill_walk(fill_walk),
        .fill_ready(fill_ready),
        .stale_walker(stale_walker),
        .stale_walk(stale_walk),
        .stale_bit(stale_bit),
        .hint_read_valid(hint_read_valid),
        .hint_read_index(hint_read_index),
        .hint_read_grant(hint_read_grant),
        .hint_read_data(hint_read_data),
        .upper_fill_valid(upper_fill_valid),
        .upper_fill_entry(upper_fill_entry),
        .upper_fill_hint(upper_fill_hint),
        .upper_fill_parity_hint(upper_fill_parity_hint),
        .bank_fill_load(bank_fill_load),
        .bank_fill_row(bank_fill_row),
        .bank_fill_entry(bank_fill_entry),
        .bank_fill_busy(bank_fill_busy),
        .inval_pulse(inval_pulse),
        .sweep_active(sweep_active),
        .busy(fill_busy)
    );

    // INVALIDATION AND INIT
    pwc_inval u_inval (
        .clk(core_clk),
        .rst(core_rst),
        .hold(core_hold),
        .mnt_valid(mnt_valid),
        .mnt_op(mnt_op),
        .mnt_vmid(mnt_vmid),
        .mnt_asid(mnt_asid),
        .mnt_va(mnt_va),
        .mnt_ready(mnt_ready),
        .mnt_done(mnt_done),
        .mnt_accept(mnt_accept),
        .inval_pulse(inval_pulse),
        .inval_op(inval_op),
        .inval_vmid(inval_vmid),
        .inval_asid(inval_asid),
        .inval_va(inval_va),
        .sweep_active(sweep_active),
        .sweep_read(sweep_read),
        .sweep_write(sweep_write),
        .sweep_init(sweep_init),
        .sweep_row(sweep_row),
        .init_start(bist_end),
        .hint_clear_start(hint_clear_start),
        .hint_clear_done(hint_clear_done),
        .bist_mode(bist_hold),
        .open(open),
        .replay_all(replay_all),
        .init_done(init_done)
    );

    // HINT STORE
    // Lookup parity errors, banks in bits 7:0 and the upper array search ports in bits 11:8
    pwc_hint u_hint (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .read_valid(hint_read_valid),
        .read_index(hint_read_index),
        .read_grant(hint_read_grant),
        .read_data(hint_read_data),
        .core_req_valid(core_req_valid),
        .core_req_write(core_req_write),
        .core_req_addr(core_req_addr),
        .core_req_wdata(core_req_wdata),
        .core_resp_valid(core_resp_valid),
        .core_resp_rdata(core_resp_rdata),
        .clear_start(hint_clear_start),
        .clear_done(hint_clear_done),
        .init_done(init_done),
        .sweep_active(sweep_active),
        .parity_errors({upper_parity_error, bank_parity_error}),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail[8])
    );

    // AHB-LITE SLAVE
    pwc_ahb u_ahb (
        .ahb_clk(ahb_clk),
        .ahb_hold(ahb_hold),
        .ahb_rst(ahb_rst),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .core_in_reset(core_in_reset),
        .core_req_valid(core_req_valid),
        .core_req_write(core_req_write),
        .core_req_addr(core_req_addr),
        .core_req_wdata(core_req_wdata),
        .core_resp_valid(core_resp_valid),
        .core_resp_rdata(core_resp_rdata)
    );

    // TAP AND MBIST
    pwc_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .mbist_abort(mbist_abort),
        .mbist_run(mbist_run),
        .mbist_running(mbist_running),
        .mbist_done(mbist_done),
        .mbist_pass(mbist_pass),
        .mbist_fail(mbist_fail),
        .mbist_cycles(mbist_cycles)
    );

    // BIST takes the macros only once every lookup, fill and sweep has drained
    assign datapath_idle = ~(|port_busy) & (&bank_fill_idle) & ~fill_busy & ~sweep_active;

    pwc_mbist u_mbist (
        .clk(core_clk),
        .rst(core_rst),
        .mbist_run(mbist_run),
        .mbist_abort(mbist_abort),
        .idle(datapath_idle),
        .bist_hold(bist_hold),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail),
        .running(mbist_running),
        .done(mbist_done),
        .pass(mbist_pass),
        .fail(mbist_fail),
        .cycles(mbist_cycles),
        .bist_end(bist_end)
    );

    // SCAN
    // The chains are stitched after placement, so the RTL leaves the outputs low.
    assign scan_out = 12'b0;

endmodule
