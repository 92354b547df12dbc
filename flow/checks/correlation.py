# Wire R and C correlation

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from wires import ROUTING_LAYERS, VIA_LAYERS, InputError, quartiles, read_def_wires, read_spef_totals, read_wire_rc  # noqa: E402

LIMIT = 0.10
BINS = [0, 2, 5, 10, 20, 50, 100, 200, 500, float("inf")]


def stop(text):
    print(f"correlation: FAIL {text}")
    print("correlation: stopped, nothing further can be judged")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the final layout")
    parser.add_argument("--extract", required=True, help="nominal extraction of the same layout")
    parser.add_argument("--wire-rc", required=True, help="the flow's per-layer values")
    parser.add_argument("--estimate", help="global-route estimate, compared but not judged")
    parser.add_argument("--run", required=True, help="what made the files, for the record")
    parser.add_argument("--report", required=True)
    parser.add_argument("--record")
    args = parser.parse_args()

    # Read the layout, its extraction and the flow's values
    print(f"correlation: routed wires {args.def_file}, extraction {args.extract}, values {args.wire_rc}")
    try:
        values = read_wire_rc(args.wire_rc)
        wires = read_def_wires(args.def_file)
        extract = read_spef_totals(args.extract)
        estimate = read_spef_totals(args.estimate) if args.estimate else None
    except (InputError, OSError, ValueError) as error:
        stop(str(error))

    # Model each routed net with the per-layer values
    rows = []
    skipped = 0
    for name, net in sorted(wires.items()):
        if name not in extract or sum(net["lengths"].values()) <= 0:
            skipped += 1
            continue
        c_ext, r_ext = extract[name]
        if c_ext <= 0 or r_ext <= 0:
            skipped += 1
            continue
        c_model = sum(values[layer][1] * net["lengths"].get(layer, 0.0) for layer in ROUTING_LAYERS) * 1e-15
        r_model = sum(values[layer][0] * net["lengths"].get(layer, 0.0) for layer in ROUTING_LAYERS)
        r_model += sum(values[via][0] * net["vias"].get(via, 0) for via in VIA_LAYERS)
        rows.append((name, r_model / r_ext, c_model / c_ext, c_ext))
    print(f"correlation: {len(rows)} routed nets compared, {skipped} without wire or extraction")
    if len(rows) < 100:
        stop(f"only {len(rows)} nets have wire and extraction")
    unknown = set()
    for net in wires.values():
        unknown |= (set(net["lengths"]) - set(ROUTING_LAYERS) - {"Metal1"}) | (set(net["vias"]) - set(VIA_LAYERS))
    if unknown:
        stop(f"the layout uses layers that the values leave out: {', '.join(sorted(unknown))}")

    # Judge the median net
    r_quartiles = quartiles([row[1] for row in rows])
    c_quartiles = quartiles([row[2] for row in rows])
    r_ok = abs(r_quartiles[1] - 1) <= LIMIT
    c_ok = abs(c_quartiles[1] - 1) <= LIMIT
    for label, figures, ok in (("R", r_quartiles, r_ok), ("C", c_quartiles, c_ok)):
        print(f"correlation: {label} per-layer values over extraction, median net {figures[1]:.3f} "
              f"(quartiles {figures[0]:.3f} and {figures[2]:.3f}), {'pass' if ok else 'FAIL'} against 1 +-{LIMIT}")

    # Compare the global-route estimate by net size
    size_rows = []
    if estimate is not None:
        for low, high in zip(BINS, BINS[1:]):
            ratios = []
            for name, _, _, c_ext in rows:
                if low <= c_ext * 1e15 < high and name in estimate and estimate[name][0] > 0 and estimate[name][1] > 0:
                    ratios.append((estimate[name][0] / c_ext, estimate[name][1] / extract[name][1]))
            if ratios:
                size_rows.append((low, high, len(ratios), quartiles([c for c, _ in ratios])[1],
                                  quartiles([r for _, r in ratios])[1]))
        for low, high, count, c_median, r_median in size_rows:
            print(f"correlation: global-route estimate, nets of {low:g} to {high:g} fF: {count} nets, "
                  f"C median {c_median:.3f}, R median {r_median:.3f} (not judged)")

    # Write the report and the record
    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Quantity",
        "     - Lower quartile",
        "     - Median net",
        "     - Upper quartile",
        "     - Target",
    ]
    for label, figures in (("R, per-layer values over extraction", r_quartiles),
                           ("C, per-layer values over extraction", c_quartiles)):
        table += [f"   * - {label}", f"     - {figures[0]:.3f}", f"     - {figures[1]:.3f}", f"     - {figures[2]:.3f}",
                  f"     - 1 +- {LIMIT:.2f}"]
    size_table = []
    if size_rows:
        size_table = [
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Extracted net capacitance",
            "     - Nets",
            "     - C, estimate over extraction",
            "     - R, estimate over extraction",
        ]
        for low, high, count, c_median, r_median in size_rows:
            span = f"{low:g} fF and more" if high == float("inf") else f"{low:g} to {high:g} fF"
            size_table += [f"   * - {span}", f"     - {count}", f"     - {c_median:.3f}", f"     - {r_median:.3f}"]
    settings = [line.rstrip() for line in open(args.wire_rc) if line.startswith("set wire_rc")]
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"Wire R and C, per-layer values against extraction\n{args.run}\n")
        report.write(f"nets compared {len(rows)}, without wire or extraction {skipped}\n\n")
        report.write("\n".join(table) + "\n\n")
        if size_table:
            report.write("global-route estimate by net size (median net, not judged):\n")
            report.write("\n".join(size_table) + "\n\n")
        worst = sorted(rows, key=lambda row: -abs(row[2] - 1) * row[3])[:20]
        report.write("largest capacitance differences (net, R ratio, C ratio, extracted C in fF):\n")
        for name, r_ratio, c_ratio, c_ext in worst:
            report.write(f"  {name} {r_ratio:.3f} {c_ratio:.3f} {c_ext * 1e15:.2f}\n")
    print(f"correlation: wrote {args.report}")
    if args.record:
        with open(args.record, "w") as record:
            title = "Wire R and C correlation"
            record.write(f"{title}\n{'=' * len(title)}\n\n")
            record.write("This file is generated by flow/checks/correlation.py (make check-correlation). Do not edit it.\n\n")
            record.write(f"It compares the flow's per-layer wire resistance and capacitance with the extraction of the "
                         f"routed block ({args.run}). For each signal net, the routed length on each layer and the "
                         f"vias of each cut layer are taken from the layout and multiplied by the flow's values. "
                         f"Each figure is that model over the extraction, taken over {len(rows)} nets. The median "
                         f"net must lie within {100 * LIMIT:.0f}% for R and for C.\n\n")
            record.write("\n".join(table) + "\n\n")
            if size_table:
                record.write("The global-route estimate (estimate_parasitics -global_routing) adds the route's own "
                             "length error to these values. Its median net in each size range is shown below and is "
                             "not held to a target. Its effect on timing is judged by the setup margin check.\n\n")
                record.write("\n".join(size_table) + "\n\n")
            record.write("The flow's values, in ohm and fF per um at the nominal extraction:\n\n.. code-block:: tcl\n\n")
            record.write("\n".join(f"   {line}" for line in settings) + "\n")
        print(f"correlation: wrote {args.record}")
    if not (r_ok and c_ok):
        print("correlation: FAIL")
        sys.exit(1)
    print("correlation: passed")


if __name__ == "__main__":
    main()
