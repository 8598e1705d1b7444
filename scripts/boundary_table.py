import csv
import os
import sys

CHECKS = [("SS", "max", "setup SS"), ("SS", "min", "hold SS"), ("FF", "min", "hold FF")]
CATEGORIES = [("into", "into a tile"), ("out", "out of a tile"), ("tile_to_tile", "tile to tile")]
FIELDS = ["method", "corner", "kind", "category", "rank", "slack", "start", "outputs", "inputs", "end",
          "arrival", "required"]


def read_rows(path):
    with open(path) as source:
        rows = [dict(zip(FIELDS, line)) for line in csv.reader(source, delimiter="\t")]
    for row in rows:
        if len(row) != len(FIELDS):
            raise ValueError(f"{path}: a line with {len(row)} fields")
        row["slack"] = float(row["slack"])
    return rows


def crossing(row):
    """The part of a path that both methods share: its top start or end and the tile pins."""
    pins = [pin for pin in row["outputs"].split(",") + row["inputs"].split(",") if pin]
    if row["category"] == "into":
        pins.insert(0, row["start"])
    elif row["category"] == "out":
        pins.append(row["end"])
    return " to ".join(pins)


def main():
    folder = sys.argv[1]
    rows = []
    try:
        for method in ("model", "flat"):
            for corner in ("SS", "FF"):
                rows += read_rows(os.path.join(folder, f"{method}_{corner}.tsv"))
    except (OSError, ValueError) as error:
        print(f"FAIL  views_timing  {error}")
        sys.exit(1)

    def pick(method, corner, kind, category, rank):
        found = [row for row in rows if (row["method"], row["corner"], row["kind"], row["category"], row["rank"])
                 == (method, corner, kind, category, rank)]
        if not found:
            raise KeyError(f"no {method} {corner} {kind} {category} path of rank {rank}")
        return found[0]

    # TABLE
    # For each check and category, the worst path of each method and the same path timed by the
    # other. A path that the model meets and flat timing misses hides a violation at the top.
    hidden = []
    lines = []
    differences = []
    try:
        for corner, kind, check in CHECKS:
            for category, title in CATEGORIES:
                model = pick("model", corner, kind, category, "1")
                flat = pick("flat", corner, kind, category, "1")
                flat_same = pick("flat", corner, kind, category, "same")
                model_same = pick("model", corner, kind, category, "same")
                for path_model, path_flat in ((model, flat_same), (model_same, flat)):
                    differences.append(path_model["slack"] - path_flat["slack"])
                    if path_model["slack"] >= 0 > path_flat["slack"] and f"{check} {crossing(path_flat)}" not in hidden:
                        hidden.append(f"{check} {crossing(path_flat)}")
                lines.append((check, title, model["slack"], flat_same["slack"], crossing(model),
                              flat["slack"], model_same["slack"], crossing(flat)))
    except KeyError as error:
        print(f"FAIL  views_timing  {error.args[0]}")
        sys.exit(1)

    print(f"{'check':9}  {'category':13}  {'model':>7}  {'flat':>7}  {'worst by the model':60}  "
          f"{'flat':>7}  {'model':>7}  worst by flat timing")
    for check, title, model_slack, flat_slack, model_path, flat_worst, model_again, flat_path in lines:
        print(f"{check:9}  {title:13}  {model_slack:7.1f}  {flat_slack:7.1f}  {model_path:60}  "
              f"{flat_worst:7.1f}  {model_again:7.1f}  {flat_path}")
    for path in hidden:
        print(f"  met by the model, missed flat: {path}")
    result = "FAIL" if hidden else "PASS"
    print(f"{result}  views_timing  {len(differences)} paths through tile pins timed both ways, model minus flat "
          f"{min(differences):+.1f} to {max(differences):+.1f} ps, {len(hidden)} met by the model and missed flat")
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
