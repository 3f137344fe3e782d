// Chip top with the pad ring around the core.
module loches (
    // FRONT END
    input  wire        fe_clk,
    input  wire [1:0]  fe_gps_i,
    input  wire [1:0]  fe_gps_q,
    input  wire [1:0]  fe_bds_i,
    input  wire [1:0]  fe_bds_q,
    input  wire [1:0]  fe_glo_i,
    input  wire [1:0]  fe_glo_q,

    // APB CONTROL
    input  wire        apb_pclk,
    input  wire        apb_presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [9:0]  apb_paddr,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // APB DATA AND INTERRUPT
    input  wire [7:0]  apb_pwdata,
    output wire [7:0]  apb_prdata,
    output wire        irq,

    // CLOCK, RESET, TIME AND TEST
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        pps_out,
    input  wire        scan_en,
    input  wire        test_mode
);

    // INNER SIDE OF THE PADS
    wire        inner_fe_clk;
    wire [1:0]  inner_fe_gps_i;
    wire [1:0]  inner_fe_gps_q;
    wire [1:0]  inner_fe_bds_i;
    wire [1:0]  inner_fe_bds_q;
    wire [1:0]  inner_fe_glo_i;
    wire [1:0]  inner_fe_glo_q;
    wire        inner_apb_pclk;
    wire        inner_apb_presetn;
    wire        inner_apb_psel;
    wire        inner_apb_penable;
    wire        inner_apb_pwrite;
    wire [9:0]  inner_apb_paddr;
    wire        inner_apb_pready;
    wire        inner_apb_pslverr;
    wire [7:0]  inner_apb_pwdata;
    wire [7:0]  inner_apb_prdata;
    wire        inner_irq;
    wire        inner_core_clk;
    wire        inner_core_rst_n;
    wire        inner_pps_out;
    wire        inner_scan_en;
    wire        inner_test_mode;

    // WEST PADS
    sg13g2_IOPadIn u_pad_fe_clk (.pad (fe_clk), .p2c (inner_fe_clk));
    sg13g2_IOPadIn u_pad_fe_gps_i_0 (.pad (fe_gps_i[0]), .p2c (inner_fe_gps_i[0]));
    sg13g2_IOPadIn u_pad_fe_gps_i_1 (.pad (fe_gps_i[1]), .p2c (inner_fe_gps_i[1]));
    sg13g2_IOPadIn u_pad_fe_gps_q_0 (.pad (fe_gps_q[0]), .p2c (inner_fe_gps_q[0]));
    sg13g2_IOPadIn u_pad_fe_gps_q_1 (.pad (fe_gps_q[1]), .p2c (inner_fe_gps_q[1]));
    sg13g2_IOPadIn u_pad_fe_bds_i_0 (.pad (fe_bds_i[0]), .p2c (inner_fe_bds_i[0]));
    sg13g2_IOPadIn u_pad_fe_bds_i_1 (.pad (fe_bds_i[1]), .p2c (inner_fe_bds_i[1]));
    sg13g2_IOPadIn u_pad_fe_bds_q_0 (.pad (fe_bds_q[0]), .p2c (inner_fe_bds_q[0]));
    sg13g2_IOPadIn u_pad_fe_bds_q_1 (.pad (fe_bds_q[1]), .p2c (inner_fe_bds_q[1]));
    sg13g2_IOPadIn u_pad_fe_glo_i_0 (.pad (fe_glo_i[0]), .p2c (inner_fe_glo_i[0]));
    sg13g2_IOPadIn u_pad_fe_glo_i_1 (.pad (fe_glo_i[1]), .p2c (inner_fe_glo_i[1]));
    sg13g2_IOPadIn u_pad_fe_glo_q_0 (.pad (fe_glo_q[0]), .p2c (inner_fe_glo_q[0]));
    sg13g2_IOPadIn u_pad_fe_glo_q_1 (.pad (fe_glo_q[1]), .p2c (inner_fe_glo_q[1]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // EAST PADS
    sg13g2_IOPadIn u_pad_apb_pclk (.pad (apb_pclk), .p2c (inner_apb_pclk));
    sg13g2_IOPadIn u_pad_apb_presetn (.pad (apb_presetn), .p2c (inner_apb_presetn));
    sg13g2_IOPadIn u_pad_apb_psel (.pad (apb_psel), .p2c (inner_apb_psel));
    sg13g2_IOPadIn u_pad_apb_penable (.pad (apb_penable), .p2c (inner_apb_penable));
    sg13g2_IOPadIn u_pad_apb_pwrite (.pad (apb_pwrite), .p2c (inner_apb_pwrite));
    sg13g2_IOPadIn u_pad_apb_paddr_0 (.pad (apb_paddr[0]), .p2c (inner_apb_paddr[0]));
    sg13g2_IOPadIn u_pad_apb_paddr_1 (.pad (apb_paddr[1]), .p2c (inner_apb_paddr[1]));
    sg13g2_IOPadIn u_pad_apb_paddr_2 (.pad (apb_paddr[2]), .p2c (inner_apb_paddr[2]));
    sg13g2_IOPadIn u_pad_apb_paddr_3 (.pad (apb_paddr[3]), .p2c (inner_apb_paddr[3]));
    sg13g2_IOPadIn u_pad_apb_paddr_4 (.pad (apb_paddr[4]), .p2c (inner_apb_paddr[4]));
    sg13g2_IOPadIn u_pad_apb_paddr_5 (.pad (apb_paddr[5]), .p2c (inner_apb_paddr[5]));
    sg13g2_IOPadIn u_pad_apb_paddr_6 (.pad (apb_paddr[6]), .p2c (inner_apb_paddr[6]));
    sg13g2_IOPadIn u_pad_apb_paddr_7 (.pad (apb_paddr[7]), .p2c (inner_apb_paddr[7]));
    sg13g2_IOPadIn u_pad_apb_paddr_8 (.pad (apb_paddr[8]), .p2c (inner_apb_paddr[8]));
    sg13g2_IOPadIn u_pad_apb_paddr_9 (.pad (apb_paddr[9]), .p2c (inner_apb_paddr[9]));
    sg13g2_IOPadOut4mA u_pad_apb_pready (.pad (apb_pready), .c2p (inner_apb_pready));
    sg13g2_IOPadOut4mA u_pad_apb_pslverr (.pad (apb_pslverr), .c2p (inner_apb_pslverr));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

    // NORTH PADS
    sg13g2_IOPadIn u_pad_apb_pwdata_0 (.pad (apb_pwdata[0]), .p2c (inner_apb_pwdata[0]));
    sg13g2_IOPadIn u_pad_apb_pwdata_1 (.pad (apb_pwdata[1]), .p2c (inner_apb_pwdata[1]));
    sg13g2_IOPadIn u_pad_apb_pwdata_2 (.pad (apb_pwdata[2]), .p2c (inner_apb_pwdata[2]));
    sg13g2_IOPadIn u_pad_apb_pwdata_3 (.pad (apb_pwdata[3]), .p2c (inner_apb_pwdata[3]));
    sg13g2_IOPadIn u_pad_apb_pwdata_4 (.pad (apb_pwdata[4]), .p2c (inner_apb_pwdata[4]));
    sg13g2_IOPadIn u_pad_apb_pwdata_5 (.pad (apb_pwdata[5]), .p2c (inner_apb_pwdata[5]));
    sg13g2_IOPadIn u_pad_apb_pwdata_6 (.pad (apb_pwdata[6]), .p2c (inner_apb_pwdata[6]));
    sg13g2_IOPadIn u_pad_apb_pwdata_7 (.pad (apb_pwdata[7]), .p2c (inner_apb_pwdata[7]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_0 (.pad (apb_prdata[0]), .c2p (inner_apb_prdata[0]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_1 (.pad (apb_prdata[1]), .c2p (inner_apb_prdata[1]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_2 (.pad (apb_prdata[2]), .c2p (inner_apb_prdata[2]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_3 (.pad (apb_prdata[3]), .c2p (inner_apb_prdata[3]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_4 (.pad (apb_prdata[4]), .c2p (inner_apb_prdata[4]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_5 (.pad (apb_prdata[5]), .c2p (inner_apb_prdata[5]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_6 (.pad (apb_prdata[6]), .c2p (inner_apb_prdata[6]));
    sg13g2_IOPadOut4mA u_pad_apb_prdata_7 (.pad (apb_prdata[7]), .c2p (inner_apb_prdata[7]));
    sg13g2_IOPadOut4mA u_pad_irq (.pad (irq), .c2p (inner_irq));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();

    // SOUTH PADS
    // west of the state RAM
    sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (inner_scan_en));
    sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (inner_test_mode));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();

    // east of the state RAM
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
    sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (inner_core_clk));
    sg13g2_IOPadIn u_pad_core_rst_n (.pad (core_rst_n), .p2c (inner_core_rst_n));
    sg13g2_IOPadOut16mA u_pad_pps_out (.pad (pps_out), .c2p (inner_pps_out));

    // CORE
    loches_core u_core (
        .fe_clk       (inner_fe_clk),
        .fe_gps_i     (inner_fe_gps_i),
        .fe_gps_q     (inner_fe_gps_q),
        .fe_bds_i     (inner_fe_bds_i),
        .fe_bds_q     (inner_fe_bds_q),
        .fe_glo_i     (inner_fe_glo_i),
        .fe_glo_q     (inner_fe_glo_q),
        .apb_pclk     (inner_apb_pclk),
        .apb_presetn  (inner_apb_presetn),
        .apb_psel     (inner_apb_psel),
        .apb_penable  (inner_apb_penable),
        .apb_pwrite   (inner_apb_pwrite),
        .apb_paddr    (inner_apb_paddr),
        .apb_pready   (inner_apb_pready),
        .apb_pslverr  (inner_apb_pslverr),
        .apb_pwdata   (inner_apb_pwdata),
        .apb_prdata   (inner_apb_prdata),
        .irq          (inner_irq),
        .core_clk     (inner_core_clk),
        .core_rst_n   (inner_core_rst_n),
        .pps_out      (inner_pps_out),
        .scan_en      (inner_scan_en),
        .test_mode    (inner_test_mode)
    );

endmodule
