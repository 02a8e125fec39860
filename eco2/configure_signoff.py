#!/usr/bin/env python3
"""Points the sign-off configurations at the layouts of the register crossing
repair and lists the cells that each patch removes under [frozen] except."""
import re
import sys

CONFIGS = {
    "smem": {
        "start": "build/pnr/7_eco.def", "layout": "G3, the final layout of release 1.1",
        "views": "build/eco2/smem/views",
    },
    "smem_eco1": {
        "start": "build/eco1/pnr/8_eco1.def", "layout": "E8, the final layout of release 1.2",
        "views": "build/eco2/smem_eco1/views",
    },
    "smem_1200": {
        "start": "build/g1200/pnr/7_eco.def", "layout": "H6, the final layout of speed grade 1200",
        "views": "build/eco2/smem_1200/views",
    },
    "smem64": {
        "start": "build/smem64/pnr/7_eco.def", "layout": "K13, the derivative's closure layout",
        "views": "build/eco2/smem64/views",
    },
}


def removed_cells(report):
    cells = []
    listing = False
    for line in open(report):
        if line.startswith("removed cells"):
            listing = True
            continue
        if listing and line.startswith("  "):
            cells.append(line.split()[0])
        elif listing:
            break
    return sorted(cells)


def frozen_table(config, cells):
    settings = CONFIGS[config]
    lines = [
        "# FROZEN LAYOUT",
        f"# The register crossing repair starts from {settings['layout']},",
        "# which make rebuilds byte for byte from the frozen flow. The cells listed",
        "# under except drive nothing once the patch is in and are removed with it,",
        "# as the patch report lists them (build/eco2/<configuration>/patch/report.txt).",
        "[frozen]",
        f'start = "{settings["start"]}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
        'reason = "the next-state cones of the changed registers of the register block are replaced by those of '
        'the repaired netlist, and the gates that fed only the old cones are swept"',
        "except = [",
    ]
    for index in range(0, len(cells), 6):
        lines.append("    " + ", ".join(f'"{cell}"' for cell in cells[index:index + 6]) + ",")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    config = sys.argv[1]
    path = f"signoff/{config}.toml"
    text = open(path).read()
    cells = removed_cells(f"build/eco2/{config}/patch/report.txt")
    top = "smem64" if config == "smem64" else "smem"
    text = re.sub(r'^design = ".*"$', f'design = "designs/{config}.json"', text, count=1, flags=re.M)
    text = re.sub(r'^synth = ".*"$', f'synth = "build/eco2/{config}/synth/{top}.v"', text, count=1, flags=re.M)
    text = re.sub(r'^def = ".*"$', f'def = "build/eco2/{config}/pnr/9_eco2.def"', text, count=1, flags=re.M)
    text = re.sub(r'^gds = ".*"$', f'gds = "build/eco2/{config}/pnr/9_eco2.gds"', text, count=1, flags=re.M)
    text = re.sub(r'^built = "build/([^"]*/)?views/', f'built = "{CONFIGS[config]["views"]}/', text, flags=re.M)
    text = re.sub(r'(\[\[mode\]\]\nname = "func"\nsdc = \["constraints/[a-z0-9_]+_func\.sdc")\]',
                  r'\1, "constraints/sram_checks.sdc"]', text)
    frozen = frozen_table(config, cells)
    if "[frozen]" in text:
        text = re.sub(r"# FROZEN LAYOUT[^\n]*\n(#[^\n]*\n)*\[frozen\]\n.*?\n\]\n", frozen, text, count=1, flags=re.S)
    else:
        text = text.replace("\n# MODES\n", "\n" + frozen + "\n# MODES\n", 1)
    if 'figure = "cells_moved"' not in text:
        text = text.replace("\n# MODES\n", '\n# TARGETS OF THE ECO\n# No cell of the start layout moves.\n'
                            '[[goal]]\nfigure = "cells_moved"\nmax = 0\n\n# MODES\n', 1)
    open(path, "w").write(text)
    print(f"{path}: {len(cells)} removed cells under [frozen] except")


if __name__ == "__main__":
    main()
