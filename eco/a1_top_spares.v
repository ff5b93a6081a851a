// ============================================================================
// a1_top_spares.v : revision A1 top patch in spare cells
// ============================================================================

module a1_patch (step0, step1, step2, reset, not_select0, not_select1, not_write, not_clear,
                 open, read_select, clock, read_data);
    input  step0;
    input  step1;
    input  step2;
    input  reset;
    input  not_select0;
    input  not_select1;
    input  not_write;
    input  not_clear;
    input  open;
    input  read_select;
    input  clock;
    output read_data;

    wire status;
    wire status_open;
    wire not_request;
    wire clear;
    wire hold;
    wire kept;
    wire stepped_n;
    wire stepped;
    wire flag_next_n;
    wire flag;

    // STATUS write with bit 4 set
    OA21x2_ASAP7_75t_L__A1_A2 u_status (.A2(not_select0), .B(not_select1), .Y(status));
    NAND2x1_ASAP7_75t_L u_status_open (.A(status), .B(open), .Y(status_open));
    AO21x1_ASAP7_75t_L__A1_A2 u_not_request (.A2(not_clear), .B(not_write), .Y(not_request));
    NOR2x1_ASAP7_75t_L u_clear (.A(status_open), .B(not_request), .Y(clear));

    // Flag, held inverted so that the spare flop's QN is the flag
    NOR2x1_ASAP7_75t_L u_hold (.A(reset), .B(clear), .Y(hold));
    AO21x1_ASAP7_75t_L u_kept (.A1(hold), .A2(flag), .B(step2), .Y(kept));
    // OR of the first two steps as a NOR2 and an inverter, not an AO21 with
    // A1 on A2's net: each AO21 spare near the step registers runs its tie
    // on through the via of A1 or A2, so the patch took one 59 um from its
    // inputs, and the flop missed setup at SS by 79.8 ps. The inverter
    // drives the wire to the flop's cluster.
    NOR2x1_ASAP7_75t_L u_stepped_n (.A(step0), .B(step1), .Y(stepped_n));
    INVx2_ASAP7_75t_L u_stepped (.A(stepped_n), .Y(stepped));
    NOR2x1_ASAP7_75t_L u_flag_next (.A(stepped), .B(kept), .Y(flag_next_n));
    DFFHQNx1_ASAP7_75t_L fallback_seen_reg (.CLK(clock), .D(flag_next_n), .QN(flag));

    // STATUS bit 4 onto the read data
    AO21x1_ASAP7_75t_L u_read (.A1(status), .A2(flag), .B(read_select), .Y(read_data));
endmodule
