# ============================================================================
# flat.py
# Flat sessions of both levels for timing and clocks
# ============================================================================

from pathlib import Path

import common

SESSION = Path(__file__).with_name("flat_session.tcl")


def run_sessions(inputs, runs, folder, threads, parallel, timeout):
    """Times the top with its four bank copies at each (mode, corner) of runs."""
    folder.mkdir(parents=True, exist_ok=True)
    jobs = []
    reports = {}
    for mode, corner in runs:
        stem = folder / f"{mode}_{corner}"
        report = stem.with_suffix(".txt")
        report.unlink(missing_ok=True)
        environment = {
            "FLAT_CORNER":       corner,
            "FLAT_MODE":         mode,
            "FLAT_TOP_NETLIST":  str(inputs.netlist(common.TOP)),
            "FLAT_BANK_NETLIST": str(inputs.netlist(common.BANK)),
            "FLAT_TOP_SPEF":     str(inputs.spef(common.TOP, corner)),
            "FLAT_BANK_SPEF":    str(inputs.spef(common.BANK, corner)),
            "FLAT_SDC":          str(inputs.sdc(common.TOP)),
            "FLAT_BANK_COPIES":  str(common.BANK_COPIES),
            "FLAT_CLOCKS":       "ideal" if inputs.data == "placed" else "propagated",
            "FLAT_REPORT":       str(report),
            "FLAT_PATHS":        str(stem.with_suffix(".paths.rpt")),
        }
        common.require(common.KIT, "kit restrictions, made by the flow")
        jobs.append((common.sta(SESSION, threads), stem.with_suffix(".log"), environment))
        reports[(mode, corner)] = report
    common.run_tools(jobs, parallel, timeout)
    return {key: read_report(path) for key, path in reports.items()}


def read_report(path):
    figures = {"clocks": [], "slews": {}}
    for key, values, line in common.read_facts(path, "flat session figures"):
        where = f"{path}:{line}"
        if key in ("corner", "mode", "clocking") and len(values) == 1:
            figures[key] = values[0]
        elif key == "unannotated" and values:
            figures["unannotated"] = (int(values[0]), values[1:])
        elif key in ("setup", "hold") and len(values) == 3:
            figures[key] = (common.number(values[0], where), common.number(values[1], where), int(values[2]))
        elif key == "registers" and len(values) == 2:
            figures["registers"] = (int(values[0]), int(values[1]))
        elif key == "clock" and len(values) == 3 and values[2] == "0":
            figures["clocks"].append({"clock": values[0], "source": values[1], "sinks": 0})
        elif key == "clock" and len(values) == 8:
            figures["clocks"].append({
                "clock":    values[0],
                "source":   values[1],
                "sinks":    int(values[2]),
                "earliest": common.number(values[3], where),
                "early_pin": values[4],
                "latest":   common.number(values[5], where),
                "late_pin": values[6],
                "stray":    int(values[7]),
            })
        elif key == "scan_enable" and len(values) == 4:
            if "none" in values[2:]:
                raise common.CheckError(f"{where}: scan_en reaches no timed endpoint")
            figures["scan_enable"] = {"pins": int(values[0]), "reached": int(values[1]),
                                      "setup": common.number(values[2], where),
                                      "hold": common.number(values[3], where)}
        elif key == "slew" and len(values) == 5:
            limit = None if values[4] == "none" else common.number(values[4], where)
            figures["slews"][values[0]] = {"pins": int(values[1]), "worst": common.number(values[2], where),
                                           "pin": values[3], "limit": limit}
        else:
            raise common.CheckError(f"{where}: unread line '{key} {' '.join(values)}'")
    for key in ("corner", "mode", "clocking", "unannotated", "setup", "hold", "registers"):
        if key not in figures:
            raise common.CheckError(f"{path} has no '{key}' figure")
    if not figures["clocks"]:
        raise common.CheckError(f"{path} has no clock section")
    return figures
