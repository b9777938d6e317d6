#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_models.py  Cell models of every flavour for netlist runs
# ------------------------------------------------------------------
"""Writes run-time copies of the kit's RVT cell models for each flavour."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
CLOCK_GATE = re.compile(r"`timescale[^\n]*\n`celldefine\nmodule (ICG\w+) \(.*?endmodule\n`endcelldefine\n", re.S)
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--gates", required=True, help="folder of the own clock gate models")
    parser.add_argument("--out", required=True, help="folder for the copies and models.f")
    arguments = parser.parse_args()

    kit_files = sorted(pathlib.Path(arguments.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    gate_files = sorted(pathlib.Path(arguments.gates).glob("ICG*_ASAP7_75t_R.sv"))
    if not kit_files or not gate_files:
        print(f"cell_models: no kit models in {arguments.kit} or no clock gates in {arguments.gates}")
        return 1

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []

    # The own clock gate models take the place of the kit's by name. The
    # kit's other clock gates stay.
    own_gates = {path.name.removesuffix(".sv") for path in gate_files}
    kit_text = "".join(path.read_text() for path in kit_files)
    kit_text = CLOCK_GATE.sub(lambda match: "" if match.group(1) in own_gates else match.group(0), kit_text)
    gate_text = "".join(path.read_text() for path in gate_files)
    for flavour in FLAVOURS:
        for name, text, source in (("cells", kit_text, arguments.kit), ("gates", gate_text, arguments.gates)):
            path = out / f"{name}_{flavour}.{'v' if name == 'cells' else 'sv'}"
            path.write_text(f"// Written by scripts/cell_models.py from {source}\n"
                            + CELL_NAME.sub(rf"\1_ASAP7_75t_{flavour}", text))
            written.append(path)

    (out / "models.f").write_text("".join(f"{path}\n" for path in written))
    return 0


if __name__ == "__main__":
    sys.exit(main())
