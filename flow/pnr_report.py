#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 reports, hold, FIFO and falling-edge path results of several seeds and judge closure."""
import argparse
import json
import sys

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL"]


def load(path):
    with open(path) as f:
        report = json.load(f)
    if "fmax" not in report or "utilization" not in report:
        raise ValueError(f"{path}: no fmax or utilization section")
    if not report["fmax"]:
        raise ValueError(f"{path}: no clock was timed")
    return report


def load_hold(path):
    """Result of flow/hold.py: met only with every pair timed or pathless and no violating endpoint."""
    with open(path) as f:
        hold = json.load(f)
    pairs = hold.get("pairs")
    if hold.get("status") not in ("met", "violated", "broken") or not isinstance(pairs, list):
        raise ValueError(f"{path}: not a hold result")
    slacks = [p["slack"] for p in pairs if p.get("slack") is not None]
    if hold["status"] == "met" and (not slacks or min(slacks) < 0 or hold.get("violations") != 0):
        raise ValueError(f"{path}: marked met, but its slacks or violation count say otherwise")
    return hold


def load_fifo(path):
    """Result of flow/fifo_paths.py: pass only with every FIFO of the RTL timed and inside its bound."""
    with open(path) as f:
        fifo = json.load(f)
    entries = fifo.get("fifos")
    if fifo.get("status") not in ("pass", "fail", "broken") or not isinstance(entries, list):
        raise ValueError(f"{path}: not a FIFO path result")
    if fifo["status"] == "pass":
        timed = [e for e in entries if e.get("margin", -1) >= 0 and e.get("write_slack", -1) >= 0]
        if (not entries or len(timed) != len(entries) or fifo.get("failures")
                or sorted(e["instance"] for e in entries) != sorted(fifo.get("expected", []))):
            raise ValueError(f"{path}: marked pass, but its FIFOs, margins or failures say otherwise")
    return fifo


def load_txe(path):
    """Result of flow/txe_path.py: pass only with every falling-edge register timed inside half a period."""
    with open(path) as f:
        txe = json.load(f)
    entries = txe.get("registers")
    if txe.get("status") not in ("pass", "fail", "broken") or not isinstance(entries, list):
        raise ValueError(f"{path}: not a falling-edge path result")
    if txe["status"] == "pass" and (not entries or txe.get("failures")
                                    or any(e.get("margin", -1) < 0 for e in entries)):
        raise ValueError(f"{path}: marked pass, but its registers, margins or failures say otherwise")
    return txe


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="seed of the committed build")
    parser.add_argument("--expect-clocks", type=int, default=0, help="fail if fewer clocks were timed")
    parser.add_argument("reports", nargs="+", help="SEED=report.json")
    parser.add_argument("--hold", action="append", default=[], metavar="SEED=hold.json",
                        help="flow/hold.py result; every seed needs one")
    parser.add_argument("--fifo", action="append", default=[], metavar="SEED=fifo.json",
                        help="flow/fifo_paths.py result; every seed needs one")
    parser.add_argument("--txe", action="append", default=[], metavar="SEED=txe.json",
                        help="flow/txe_path.py result; every seed needs one")
    parser.add_argument("--out", help="Markdown summary")
    args = parser.parse_intermixed_args()
    holds = dict(item.partition("=")[::2] for item in args.hold)
    fifos = dict(item.partition("=")[::2] for item in args.fifo)
    txes = dict(item.partition("=")[::2] for item in args.txe)

    results = {}
    lines = []
    for item in args.reports:
        seed, _, path = item.partition("=")
        try:
            report = load(path)
        except (OSError, ValueError) as error:
            lines.append(f"seed {seed}: no report ({error})")
            results[seed] = False
            continue
        met = True
        if len(report["fmax"]) < args.expect_clocks:
            lines.append(f"seed {seed}: only {len(report['fmax'])} clocks timed, expected {args.expect_clocks}")
            met = False
        lines.append(f"\nSeed {seed}\n\n| Clock | Achieved MHz | Target MHz | Slack ns | State |\n|---|---|---|---|---|")
        for clock, figures in sorted(report["fmax"].items()):
            achieved, target = figures["achieved"], figures["constraint"]
            slack = 1000.0 / target - 1000.0 / achieved
            state = "met" if achieved >= target else "MISSED"
            met &= achieved >= target
            lines.append(f"| {clock} | {achieved:.2f} | {target:.3f} | {slack:.2f} | {state} |")
        use = report["utilization"]
        lines.append("\n| Cell | Used | Available |\n|---|---|---|")
        for cell in CELLS:
            if cell in use:
                lines.append(f"| {cell} | {use[cell]['used']} | {use[cell]['available']} |")
        try:
            hold = load_hold(holds[seed])
        except KeyError:
            lines.append(f"\nseed {seed}: no hold result")
            hold = None
        except (OSError, ValueError) as error:
            lines.append(f"\nseed {seed}: no hold result ({error})")
            hold = None
        if hold:
            lines.append("\n| Launch | Capture | Worst hold slack ns | Path |\n|---|---|---|---|")
            pathless = []
            for pair in hold["pairs"]:
                if pair.get("slack") is None:
                    pathless.append(f"{pair['launch']} -> {pair['capture']}")
                else:
                    lines.append(f"| {pair['launch']} | {pair['capture']} | {pair['slack']:.3f} | "
                                 f"{pair['startpoint']} -> {pair['endpoint']} |")
            if pathless:
                lines.append(f"\nNo hold path: {', '.join(pathless)}")
            lines.append(f"\nHold {hold['status']}, {hold.get('violations')} violating endpoints"
                         + (f" ({hold['error']})" if hold.get("error") else ""))
        met &= bool(hold) and hold["status"] == "met"

        try:
            fifo = load_fifo(fifos[seed])
        except KeyError:
            lines.append(f"\nseed {seed}: no FIFO path result")
            fifo = None
        except (OSError, ValueError) as error:
            lines.append(f"\nseed {seed}: no FIFO path result ({error})")
            fifo = None
        if fifo:
            lines.append("\n| FIFO | Write clock | Read clock | RAM to register + setup ns | Bound ns | Margin ns "
                         "| Write slack ns |\n|---|---|---|---|---|---|---|")
            for entry in fifo["fifos"]:
                figures = [f"{entry['arrival'] + entry['setup']:.3f}" if "arrival" in entry else "none"]
                figures += [f"{entry[key]:.3f}" if key in entry else "none" for key in ("bound", "margin", "write_slack")]
                lines.append(f"| {entry['instance']} | {entry.get('write_clock', '?')} | {entry.get('read_clock', '?')} | "
                             + " | ".join(figures) + " |")
            margins = [e["margin"] for e in fifo["fifos"] if "margin" in e]
            lines.append(f"\nFIFO data paths {fifo['status']}, {len(fifo['fifos'])} FIFOs"
                         + (f", least margin {min(margins):.3f} ns" if margins else "")
                         + (f" ({fifo['error']})" if fifo.get("error") else "")
                         + "".join(f"\n  {failure}" for failure in fifo.get("failures", [])[:10]))
        met &= bool(fifo) and fifo["status"] == "pass"

        try:
            txe = load_txe(txes[seed])
        except KeyError:
            lines.append(f"\nseed {seed}: no falling-edge path result")
            txe = None
        except (OSError, ValueError) as error:
            lines.append(f"\nseed {seed}: no falling-edge path result ({error})")
            txe = None
        if txe:
            lines.append("\n| Falling-edge register | Paths | Worst endpoint | Slack on a period ns | Half period ns "
                         "| Margin ns |\n|---|---|---|---|---|---|")
            for entry in txe["registers"]:
                figures = [f"{entry[key]:.3f}" if key in entry else "none"
                           for key in ("slack_full", "half_period", "margin")]
                lines.append(f"| {entry['cell']} | {entry.get('paths', 0)} | {entry.get('endpoint', 'none')} | "
                             + " | ".join(figures) + " |")
            lines.append(f"\nFalling-edge paths {txe['status']}"
                         + (f" ({txe['error']})" if txe.get("error") else "")
                         + "".join(f"\n  {failure}" for failure in txe.get("failures", [])[:10]))
        met &= bool(txe) and txe["status"] == "pass"
        results[seed] = met

    committed = results.get(args.committed, False)
    others = [seed for seed, met in results.items() if seed != args.committed and met]
    verdict = committed and bool(others)
    lines.append("")
    lines.append(f"Committed seed {args.committed}: {'met' if committed else 'not met'}; "
                 f"other seeds met: {', '.join(others) if others else 'none'}; "
                 f"closure {'PASS' if verdict else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
