#!/usr/bin/env python3
# ==============================================================================
# mutate.py : renamed unit copies for the mutant equivalence runs
# ==============================================================================

import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")

# Internal registers of engine_ctrl that the harnesses read, with their widths
CTRL_PROBES = (
    ("state", 2), ("read_buffer", 1), ("write_buffer", 1), ("buffer_full", 2),
    ("buffer_tag[0]", 4), ("buffer_tag[1]", 4), ("decode_tag", 4), ("cap", 5),
    ("sending", 1), ("send_word", 3), ("result_full", 1), ("result_tag", 4),
    ("result_iteration", 5), ("result_pass", 1), ("result_pass_next", 1),
    ("stage_valid", 5), ("stage_layer", 5), ("stage_index", 25), ("stage_iteration", 25),
    ("upcoming_layer", 1), ("upcoming_index", 5), ("upcoming_iteration", 5),
    ("iteration_end", 1), ("iteration_count", 5), ("credit_pending", 2), ("credit_gap", 1),
    ("write_address", 8), ("fetch_offset", 32), ("write_offset", 32), ("stop", 1), ("start", 1),
    ("result_symbols", 264),
)

# Probes of the datapath units: (port end, ports, assignments)
UNIT_PROBES = {
    "vnu": ("    output logic [LIST_W-1:0] u_out\n);",
            ("[LIST_W-1:0] probe_intrinsic", "[LIST_W-1:0] probe_message", "[5:0] probe_new_sum",
             "[5:0] probe_new_symbol", "[M-1:1] probe_entry_live", "[6*M-1:0] probe_entry_sum",
             "[6*M-1:0] probe_entry_symbol", "[LIST_W-1:5] probe_u_held"),
            "    assign probe_intrinsic  = intrinsic;\n    assign probe_message    = message;\n"
            "    assign probe_new_sum    = new_sum;\n    assign probe_new_symbol = new_symbol;\n"
            "    assign probe_entry_live = entry_live;\n    assign probe_u_held     = u_held;\n"
            "    always_comb begin\n        for (int k = 0; k < M; k++) begin\n"
            "            probe_entry_sum[6*k +: 6]    = entry_sum[k];\n"
            "            probe_entry_symbol[6*k +: 6] = entry_symbol[k];\n        end\n    end\n"),
    "ecn": ("    output logic [LIST_W-1:0] result\n);",
            ("[4*PAIRS-1:0] probe_position", "[4:0] probe_candidate_llr", "[5:0] probe_candidate_symbol",
             "probe_candidate_ok", "[11*PAIRS-1:0] probe_entry", "[PAIRS-1:0] probe_filled"),
            "    assign probe_candidate_llr    = candidate_llr;\n    assign probe_candidate_symbol = candidate_symbol;\n"
            "    assign probe_candidate_ok     = candidate_ok;\n    assign probe_filled           = filled;\n"
            "    always_comb begin\n        for (int k = 0; k < 4; k++) probe_position[PAIRS*k +: PAIRS] = position[k];\n"
            "        for (int k = 0; k < PAIRS; k++) probe_entry[11*k +: 11] = entry[k];\n    end\n"),
    "decision": ("    output logic [5:0]        check_symbol\n);",
                 ("[LIST_W-1:0] probe_v2c", "probe_layer", "[4:0] probe_index", "[5:0] probe_best", "probe_best_found"),
                 "    assign probe_v2c        = v2c;\n    assign probe_layer      = layer;\n"
                 "    assign probe_index      = index;\n    assign probe_best       = best;\n"
                 "    assign probe_best_found = best_found;\n"),
}

# Cuts of the datapath units: logic upstream of the mutated signal becomes
# inputs, which cover every value that logic can take
UNIT_CUTS = {
    "vnu": ((("            new_sum    <= sum;\n            new_symbol <= gf_mul(head_symbol, coefficient);",
              "            new_sum    <= cut_sum;\n            new_symbol <= cut_symbol;"),),
            ("[5:0] cut_sum", "[5:0] cut_symbol")),
    "ecn": ((("    assign taken_symbol = SCALE ? gf_mul(winner_symbol, factor) : winner_symbol;",
              "    assign taken_symbol = cut_symbol;"),
             ("    always_comb begin\n        winner_key    = '0;", "    always_comb begin\n        winner_key    = cut_key;"),
             ("            winner_key    = winner_key    | ({6{winner[s]}} & head_key[s]);\n", ""),
             ("        winner[0] = (head_key[0] <= head_key[1]) && (head_key[0] <= head_key[2]) && (head_key[0] <= head_key[3]);\n"
              "        winner[1] = (head_key[1] <  head_key[0]) && (head_key[1] <= head_key[2]) && (head_key[1] <= head_key[3]);\n"
              "        winner[2] = (head_key[2] <  head_key[0]) && (head_key[2] <  head_key[1]) && (head_key[2] <= head_key[3]);\n"
              "        winner[3] = (head_key[3] <  head_key[0]) && (head_key[3] <  head_key[1]) && (head_key[3] <  head_key[2]);\n",
              "        winner = cut_winner;\n")),
            ("[5:0] cut_key", "[5:0] cut_symbol", "[3:0] cut_winner")),
    "decision": ((("    assign head_symbol = gf_mul(v2c[10:5], inverse);", "    assign head_symbol = cut_head_symbol;"),
                  ("    assign total       = {1'b0, head_llr} + {1'b0, list_lookup(message, head_symbol, M)};",
                   "    assign total       = cut_total;")),
                 ("[5:0] cut_head_symbol", "[5:0] cut_total")),
}

# name: (file, module, new module name, (old text, new text) or None)
COPIES = {
    "ctrl":        ("rtl/engine/engine_ctrl.sv", "engine_ctrl", "engine_ctrl_probe", None),
    "ctrl_take":   ("rtl/engine/engine_ctrl.sv", "engine_ctrl", "engine_ctrl_take",
                    ("assign take       = out_grant && result_full && !sending;",
                     "assign take       = out_grant && result_full;")),
    "ctrl_tag":    ("rtl/engine/engine_ctrl.sv", "engine_ctrl", "engine_ctrl_tag",
                    ("            if (in_valid && in_abort) begin\n                write_address <= 8'd0;\n",
                     "            if (in_valid && in_abort) begin\n                write_address <= 8'd0;\n"
                     "                buffer_tag[1][3] <= 1'b1;\n")),
    "ctrl_wphase": ("rtl/engine/engine_ctrl.sv", "engine_ctrl", "engine_ctrl_wphase",
                    ("assign mstore_write_enable     = run && stage_valid[4] && (phase >= 5'd1) && (phase <= 5'd12);",
                     "assign mstore_write_enable     = run && stage_valid[4] && (phase <= 5'd12);")),
    "ctrl_wrun":   ("rtl/engine/engine_ctrl.sv", "engine_ctrl", "engine_ctrl_wrun",
                    ("assign mstore_write_enable     = run && stage_valid[4] && (phase >= 5'd1) && (phase <= 5'd12);",
                     "assign mstore_write_enable     = (phase >= 5'd1) && (phase <= 5'd12);")),
    "ctrl_credit": ("rtl/engine/engine_ctrl.sv", "engine_ctrl", "engine_ctrl_credit",
                    ("assign credit_next  = credit_pulse;", "assign credit_next  = !credit_pulse;")),
    "ctrl_wlate":  ("rtl/engine/engine_ctrl.sv", "engine_ctrl", "engine_ctrl_wlate",
                    ("assign mstore_write_enable     = run && stage_valid[4] && (phase >= 5'd1) && (phase <= 5'd12);",
                     "assign mstore_write_enable     = (phase >= 5'd1) && (phase <= 5'd13);")),
    "vnu":         ("rtl/engine/vnu.sv", "vnu", "vnu_probe", None),
    "ecn":         ("rtl/engine/ecn.sv", "ecn", "ecn_probe", None),
    "decision":    ("rtl/engine/decision.sv", "decision", "decision_probe", None),
    "vnu_cut":     ("rtl/engine/vnu.sv", "vnu", "vnu_cut", None),
    "ecn_cut":     ("rtl/engine/ecn.sv", "ecn", "ecn_cut", None),
    "decision_cut": ("rtl/engine/decision.sv", "decision", "decision_cut", None),
    "vnu_insert":  ("rtl/engine/vnu.sv", "vnu", "vnu_insert",
                    ("assign inserting    = run && (phase >= 5'd1) && (phase <= 5'(PAIRS));",
                     "assign inserting    = run && (phase >= 5'd0) && (phase <= 5'(PAIRS));")),
    "ecn_hold":    ("rtl/engine/ecn.sv", "ecn", "ecn_hold",
                    ("    always_ff @(posedge clk) begin\n        if (run) begin\n            candidate_ok",
                     "    always_ff @(posedge clk) begin\n        if (1'b1) begin\n            candidate_ok")),
}
COPIES["vnu_sum"] = ("rtl/engine/vnu.sv", "vnu", "vnu_sum",
                     ("assign summing      = run && (phase < 5'(PAIRS));", "assign summing      = (phase < 5'(PAIRS));"))
COPIES["ecn_step"] = ("rtl/engine/ecn.sv", "ecn", "ecn_step",
                      ("assign stepping = run && (phase <= 5'(M));", "assign stepping = (phase <= 5'(M));"))
for _name in ("vnu_insert", "ecn_hold", "vnu_sum", "ecn_step"):
    COPIES[_name + "_cut"] = COPIES[_name][:2] + (COPIES[_name][2] + "_cut",) + COPIES[_name][3:]


def copy(name, out):
    path, module, renamed, change = COPIES[name]
    text = open(os.path.join(ROOT, path)).read()
    assert text.count("module %s\n" % module) == 1
    text = text.replace("module %s\n" % module, "module %s\n" % renamed)
    if change is not None:
        assert text.count(change[0]) == 1, (name, change[0])
        text = text.replace(change[0], change[1])
    if module == "engine_ctrl":
        # The RTL's own assertions assume the dispatcher's protocol, which some
        # harnesses leave free, so they are switched off in the copies
        assert text.count("assign judge = reset_seen & ~test_mode;") == 1
        text = text.replace("assign judge = reset_seen & ~test_mode;", "assign judge = 1'b0;")
        ports = "".join(",\n    output logic [%d:0] probe_%s" % (width - 1, probe.split("[")[0] + (
            "_" + probe.split("[")[1].rstrip("]") if "[" in probe else "")) for probe, width in CTRL_PROBES)
        end = "    output logic                busy_next\n);"
        assert text.count(end) == 1
        text = text.replace(end, "    output logic                busy_next" + ports + "\n);")
        assigns = "".join("    assign probe_%s = %s;\n" % (
            probe.split("[")[0] + ("_" + probe.split("[")[1].rstrip("]") if "[" in probe else ""), probe)
            for probe, _ in CTRL_PROBES)
        text = text[:text.rindex("endmodule")] + "    // Probes\n" + assigns + "\nendmodule\n"
    if renamed.endswith("_cut"):
        changes, inputs = UNIT_CUTS[module]
        for before, after in changes:
            assert text.count(before) == 1, (name, before)
            text = text.replace(before, after)
        first_port = "    input  logic              clk,\n"
        assert text.count(first_port) == 1
        text = text.replace(first_port, first_port + "".join("    input  logic %s,\n" % port for port in inputs))
    if module in UNIT_PROBES:
        end, ports, assigns = UNIT_PROBES[module]
        assert text.count(end) == 1
        text = text.replace(end, end[:-3] + "".join(",\n    output logic %s" % port for port in ports) + "\n);")
        text = text[:text.rindex("endmodule")] + "    // Probes\n" + assigns + "\nendmodule\n"
    with open(os.path.join(out, renamed + ".sv"), "w") as handle:
        handle.write(text)
    if module == "engine_ctrl":
        prefix = "a" if change is None else "b"
        with open(os.path.join(out, "inst_%s.svh" % renamed), "w") as handle:
            handle.write(instance(text, renamed, prefix))
        if prefix == "a":
            # a second instance of the original, its intrinsic valid from the mutated register
            with open(os.path.join(out, "inst_engine_ctrl_copy.svh"), "w") as handle:
                handle.write(instance(text, renamed, "b", {"in_valid": "in_valid_free"}))
            outputs = re.findall(r"output\s+logic\s*(?:\[[^\]]+\])*\s*(\w+)", text)
            for kind, chosen in (("outputs", [n for n in outputs if not n.startswith("probe_")]),
                                 ("probes", [n for n in outputs if n.startswith("probe_")])):
                with open(os.path.join(out, "same_%s.svh" % kind), "w") as handle:
                    for name in chosen:
                        # the symbols register has no reset and counts only while a result is held
                        guard = "!a_probe_result_full || " if name == "probe_result_symbols" else ""
                        handle.write("`ifndef SKIP_%s\n    always_comb assert (%sa_%s == b_%s);\n`endif\n"
                                     % (name, guard, name, name))


def instance(text, renamed, prefix, inputs=None):
    """Wires and an instance of an engine_ctrl copy, outputs named prefix_port."""
    header = text[text.index("module %s" % renamed):text.index(");")]
    lines = []
    connections = []
    for port in re.finditer(r"(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)", header):
        direction, dims, name = port.groups()
        if direction == "input":
            source = {"out_grant": "out_grant_q", "test_mode": "1'b0"}.get(name, name)
            source = (inputs or {}).get(name, source)
            connections.append("        .%s (%s)" % (name, source))
        else:
            lines.append("    logic %s %s_%s;" % (dims, prefix, name))
            connections.append("        .%s (%s_%s)" % (name, prefix, name))
    lines.append("    %s %s (\n%s\n    );" % (renamed, prefix, ",\n".join(connections)))
    return "\n".join(lines) + "\n"


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name in sys.argv[2:] or COPIES:
        copy(name, out)
        print("wrote %s" % os.path.join(out, COPIES[name][2] + ".sv"))


if __name__ == "__main__":
    main()
