#!/usr/bin/env python3
"""Mutated copy of the PSFP top for the request synchronizer comparison"""

import argparse
import pathlib
import sys


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"gen_request_mutant: expected one '{old.strip()}' in {where}, found {count}")
    return text.replace(old, new)


def rename_module(text, name, where):
    return replace_once(text, f"module {name} ", f"module {name}_mutant ", where)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=["request_meta", "busy_wait"], required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = rename_module((rtl / "psfp.sv").read_text(), "psfp", "psfp.sv")
    written = []

    if args.mutant == "request_meta":
        # Let the first stage of the request synchronizer sample through the core reset
        sync = rename_module((rtl / "psfp_sync.sv").read_text(), "psfp_sync", "psfp_sync.sv")
        sync = replace_once(sync, "            meta <= RESET_VALUE;\n", "", "psfp_sync.sv")
        sync = replace_once(sync, "            meta <= d;\n", "", "psfp_sync.sv")
        sync = replace_once(sync, "    always_ff @(posedge clk or negedge rst_n) begin\n",
                            "    always_ff @(posedge clk) begin\n        meta <= d;\n    end\n\n"
                            "    always_ff @(posedge clk or negedge rst_n) begin\n", "psfp_sync.sv")
        config = rename_module((rtl / "psfp_config.sv").read_text(), "psfp_config", "psfp_config.sv")
        config = replace_once(config, "    psfp_sync #(\n        .WIDTH (2)\n    ) u_request_sync (",
                              "    psfp_sync_mutant #(\n        .WIDTH (2)\n    ) u_request_sync (", "psfp_config.sv")
        top = replace_once(top, "    psfp_config #(", "    psfp_config_mutant #(", "psfp.sv")
        written += [("psfp_sync_mutant.sv", sync), ("psfp_config_mutant.sv", config)]
    else:
        # Keep a waiting transfer waiting through a core reset
        apb = rename_module((rtl / "psfp_apb.sv").read_text(), "psfp_apb", "psfp_apb.sv")
        apb = replace_once(apb, "end else if (!running_seen) begin", "end else if (1'b0) begin", "psfp_apb.sv")
        top = replace_once(top, "    psfp_apb u_apb (", "    psfp_apb_mutant u_apb (", "psfp.sv")
        written += [("psfp_apb_mutant.sv", apb)]

    written.append(("psfp_mutant.sv", top))
    for name, text in written:
        (out / name).write_text(text)
        print(f"gen_request_mutant: wrote {out / name}")


if __name__ == "__main__":
    main()
