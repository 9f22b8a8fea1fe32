#!/usr/bin/env python3
"""Draw the drop around the PLL from the files that scripts/pll_drop_map.tcl writes, one panel a layout."""
import argparse
import csv

import numpy as np
from matplotlib.figure import Figure
from matplotlib.patches import Rectangle


def read_nodes(path, window):
    """Drop at the bins of a layer's map that hold nodes, as (x, y, mV)."""
    x0, y0, x1, y1 = window
    nodes = []
    with open(path, newline="") as f:
        for row in csv.DictReader(f):
            x = (float(row["x0"]) + float(row["x1"])) / 2
            y = (float(row["y0"]) + float(row["y1"])) / 2
            if x0 - 2 <= x <= x1 + 2 and y0 - 2 <= y <= y1 + 2:
                nodes.append((x, y, float(row["value (mV)"])))
    return np.array(nodes).reshape(-1, 3)


def paint(raster, window, step, box, nodes, vertical):
    """Fill a strap with the drop of the nodes on it, linear between them along the strap."""
    x0, y0 = window[0], window[1]
    bx0, by0, bx1, by1 = box
    on = nodes[(nodes[:, 0] >= bx0 - step / 2) & (nodes[:, 0] <= bx1 + step / 2)
               & (nodes[:, 1] >= by0 - step / 2) & (nodes[:, 1] <= by1 + step / 2)]
    if len(on) == 0:
        return
    along = 1 if vertical else 0
    order = np.argsort(on[:, along])
    rows, columns = raster.shape
    i0, i1 = max(0, int((by0 - y0) / step)), min(rows, int(np.ceil((by1 - y0) / step)))
    j0, j1 = max(0, int((bx0 - x0) / step)), min(columns, int(np.ceil((bx1 - x0) / step)))
    if i0 >= i1 or j0 >= j1:
        return
    if vertical:
        centres = y0 + (np.arange(i0, i1) + 0.5) * step
        raster[i0:i1, j0:j1] = np.interp(centres, on[order, 1], on[order, 2])[:, None]
    else:
        centres = x0 + (np.arange(j0, j1) + 0.5) * step
        raster[i0:i1, j0:j1] = np.interp(centres, on[order, 0], on[order, 2])[None, :]


def read_shapes(path):
    with open(path, newline="") as f:
        return [dict(row, box=[float(row[k]) for k in ("x0", "y0", "x1", "y1")]) for row in csv.DictReader(f)]


def pll_drop(path, instance):
    with open(path, newline="") as f:
        for row in csv.DictReader(f):
            if row["Instance"].replace("\\", "") == instance:
                return float(row["Voltage"])
    raise SystemExit(f"pll_drop_map: no pin of {instance} in {path}")


def outline(axis, box, **style):
    x0, y0, x1, y1 = box
    axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, zorder=2, **style))


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--panel", action="append", required=True, metavar="TITLE=PREFIX",
                    help="a panel's title and the OUT prefix of its drop map run")
    ap.add_argument("--margin", nargs=2, type=float, default=(5.0, 7.0), metavar=("X", "Y"),
                    help="how far each panel reaches beyond the PLL, um")
    ap.add_argument("--net", default="VDD")
    ap.add_argument("--volts", type=float, default=0.7)
    ap.add_argument("--pll", default="u_clocking/u_pll")
    ap.add_argument("--step", type=float, default=0.5)
    ap.add_argument("-o", "--output", required=True)
    args = ap.parse_args()

    panels = [panel.split("=", 1) for panel in args.panel]
    maps = []
    for title, prefix in panels:
        shapes = read_shapes(f"{prefix}.shapes.csv")
        pll = next(shape["box"] for shape in shapes if shape["net"] == "pll")
        window = (pll[0] - args.margin[0], pll[1] - args.margin[1], pll[2] + args.margin[0], pll[3] + args.margin[1])
        rows = int(round((window[3] - window[1]) / args.step))
        columns = int(round((window[2] - window[0]) / args.step))
        rasters = {}
        for layer in ("M8", "M7"):
            nodes = read_nodes(f"{prefix}.{layer}.csv", window)
            raster = np.full((rows, columns), np.nan)
            for shape in shapes:
                if shape["net"] == args.net and shape["layer"] == layer and shape["kind"] in ("strap", "pin"):
                    paint(raster, window, args.step, shape["box"], nodes, vertical=layer == "M7")
            rasters[layer] = raster
        maps.append((title, prefix, shapes, window, rasters))
    top = max(np.nanmax(raster) for *_, rasters in maps for raster in rasters.values())

    figure = Figure(figsize=(6.0 * len(maps) + 1.2, 6.0), layout="constrained")
    axes = figure.subplots(1, len(maps), squeeze=False)
    for axis, (title, prefix, shapes, window, rasters) in zip(axes[0], maps):
        x0, y0, x1, y1 = window
        axis.set_facecolor("white")
        for shape in shapes:
            if shape["kind"] == "strap" and shape["layer"] == "M8" and shape["net"] != args.net:
                x, y, u, v = shape["box"]
                axis.add_patch(Rectangle((x, y), u - x, v - y, facecolor="#d8e8d0", edgecolor="none", zorder=0))
        for layer in ("M8", "M7"):
            image = axis.imshow(rasters[layer], origin="lower", extent=(x0, x1, y0, y1), cmap="inferno_r",
                                vmin=0, vmax=top, interpolation="nearest", zorder=1)
        for shape in shapes:
            box = shape["box"]
            if shape["net"] == "pll":
                outline(axis, box, edgecolor="black", linewidth=1.6)
            elif shape["kind"] == "pin" and shape["net"] == args.net:
                outline(axis, box, edgecolor="tab:blue", linewidth=1.0)
                axis.plot((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, marker="o", markersize=11, fillstyle="none",
                          color="tab:cyan", markeredgewidth=1.8, zorder=3)
            elif shape["kind"] == "pin":
                outline(axis, box, edgecolor="tab:green", linewidth=1.0)
            elif shape["kind"] == "strap" and shape["layer"] == "M9" and shape["net"] == args.net:
                outline(axis, box, edgecolor="tab:blue", linewidth=0.6, linestyle="--")
            elif shape["kind"] == "via" and shape["net"] == args.net:
                outline(axis, box, edgecolor="grey", linewidth=0.4)
            elif shape["kind"] == "feed":
                axis.plot((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, marker="^", color="tab:red", markersize=7, zorder=3)
        drop = args.volts - pll_drop(f"{prefix}.voltage.csv", args.pll)
        axis.text(0.5, 1.01, f"PLL {args.net} pins: {1000 * drop:.2f} mV, {100 * drop / args.volts:.2f}%",
                  transform=axis.transAxes, ha="center", va="bottom", fontsize=9)
        axis.set_xlim(x0, x1)
        axis.set_ylim(y0, y1)
        axis.set_aspect("equal")
        axis.set_title(title, fontsize=10, pad=16)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
    figure.colorbar(image, ax=axes[0].tolist(), shrink=0.8, label=f"{args.net} drop on M7 and M8 (mV)")
    figure.get_layout_engine().set(h_pad=0.1)
    figure.supxlabel(f"blue: {args.net} pins (solid) and M9 straps (dashed); green: VSS pins and M8 straps;"
                     " grey: via arrays; red: bump feed points; circles: the pins' middles, where sign-off draws the PLL's current", fontsize=8)
    figure.savefig(args.output, dpi=110)


if __name__ == "__main__":
    main()
