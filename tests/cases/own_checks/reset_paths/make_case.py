#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Writes the small top of the reset path check's cases (l15.v, l15.spef)
# ============================================================================

"""Each reset pin clears a two-flop synchronizer whose output, past a bypass
selected by test_mode, is ANDed with a flop into each gated output, as in the
top. Run from this folder: python3 make_case.py"""

CORE_OUTPUTS = [f"core{core}_{name}" for core in range(8) for name in ("req_ready", "rsp_valid")]
AXI_OUTPUTS = ["axi_arvalid", "axi_rready"]
APB_OUTPUTS = ["pready", "pslverr"]
INPUTS = ["clk", "pclk", "rst_n", "presetn", "test_mode"]


def synchronizer(name, clock, pin):
    return [
        f"  DFFASRHQNx1_ASAP7_75t_R {name}_stage1 (.CLK({clock}), .D(one), .SETN(one), .RESETN({pin}), .QN({name}_q1n));",
        f"  INVx1_ASAP7_75t_R {name}_inv1 (.A({name}_q1n), .Y({name}_q1));",
        f"  DFFASRHQNx1_ASAP7_75t_R {name}_stage2 (.CLK({clock}), .D({name}_q1), .SETN(one), .RESETN({pin}), .QN({name}_q2n));",
        f"  INVx1_ASAP7_75t_R {name}_inv2 (.A({name}_q2n), .Y({name}_q2));",
        f"  AO22x1_ASAP7_75t_R {name}_bypass (.A1(test_mode), .A2({pin}), .B1(test_mode_n), .B2({name}_q2), .Y({name}_gate));",
    ]


def gated(output, clock, gate):
    return [
        f"  DFFHQNx1_ASAP7_75t_R {output}_flop (.CLK({clock}), .D({output}_qn), .QN({output}_qn));",
        f"  AND2x2_ASAP7_75t_R {output}_and (.A({output}_qn), .B({gate}), .Y({output}));",
    ]


def main():
    outputs = CORE_OUTPUTS + AXI_OUTPUTS + APB_OUTPUTS
    ports = INPUTS + outputs
    lines = ["// Small top of the reset path check, written by make_case.py", "",
             f"module l15 ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in INPUTS]
    lines += [f"  output {name};" for name in outputs]
    wires = ["one", "test_mode_n"]
    for name in ("core_sync", "apb_sync"):
        wires += [f"{name}_{suffix}" for suffix in ("q1n", "q1", "q2n", "q2", "gate")]
    wires += [f"{output}_qn" for output in outputs]
    lines += [f"  wire {name};" for name in wires]
    lines += ["  TIEHIx1_ASAP7_75t_R tie (.H(one));",
              "  INVx1_ASAP7_75t_R test_mode_inv (.A(test_mode), .Y(test_mode_n));"]
    lines += synchronizer("core_sync", "clk", "rst_n")
    lines += synchronizer("apb_sync", "pclk", "presetn")
    for output in CORE_OUTPUTS + AXI_OUTPUTS:
        lines += gated(output, "clk", "core_sync_gate")
    for output in APB_OUTPUTS:
        lines += gated(output, "pclk", "apb_sync_gate")
    lines += ["endmodule", ""]
    with open("l15.v", "w") as stream:
        stream.write("\n".join(lines))

    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "l15"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
            "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
            "*L_UNIT 1 HENRY", "", "*PORTS"]
    spef += [f"{name} I" for name in INPUTS] + [f"{name} O" for name in outputs] + [""]
    # The reader takes no file without a net; one wire to pready stands in.
    spef += ["*D_NET pready 0.6", "*CONN", "*P pready O", "*I pready_and:Y O", "*CAP",
             "1 pready 0.3", "2 pready_and:Y 0.3", "*RES", "1 pready_and:Y pready 0.05", "*END", ""]
    with open("l15.spef", "w") as stream:
        stream.write("\n".join(spef))


if __name__ == "__main__":
    main()
