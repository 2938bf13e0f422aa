VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188028 118260 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3442 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 1080 116910 FS DO 3442 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - u_asn_data0.u_macro fakeram_256x64 + FIXED ( 1080 1104 ) W ;
    - u_es0.u_macro fakeram7_256x32 + FIXED ( 60000 1104 ) N ;
    - u_intake.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 60480 ) N ;
    - u_apb_regs.held_addr\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 91080 60480 ) N ;
    - u_apb_regs.u_root_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 2160 80460 ) N ;
END COMPONENTS

PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 80000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 81000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 70000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 71000 ) N ;
    - tm_req_valid + NET tm_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 94000 50 ) N ;
    - exc_hv[0] + NET exc_hv[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 10000 118210 ) N ;
END PINS

NETS 5 ;
    - clk ( PIN clk ) ( u_intake.state_q\[0\]$_DFF_P_ CLK ) ( u_apb_regs.u_root_gate.u_icg CLK ) ;
    - pclk ( PIN pclk ) ( u_apb_regs.held_addr\[0\]$_DFF_P_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake.state_q\[0\]$_DFF_P_ SI ) ;
    - chain_0_1 ( u_intake.state_q\[0\]$_DFF_P_ QN ) ( u_apb_regs.held_addr\[0\]$_DFF_P_ SI ) ;
    - scan_out[0] ( u_apb_regs.held_addr\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) ;
END NETS

END DESIGN
