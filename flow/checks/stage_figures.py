import json
import pathlib
import sys

FIGURES = (
    "timing__setup__ws",
    "timing__setup__tns",
    "timing__hold__ws",
    "timing__hold__tns",
    "clock__skew__setup",
    "clock__skew__hold",
    "route__overflow",
    "route__drc_errors",
    "route__wirelength",
    "antenna__violating__nets",
    "timing__drv__max_slew",
    "timing__drv__max_cap",
    "design__instance__count__stdcell",
    "design__instance__area__stdcell",
    "design__instance__utilization",
    "count__hold_buffer",
    "count__setup_buffer",
)


def main():
    log_dir = pathlib.Path(sys.argv[1])
    stem = sys.argv[2]
    path = log_dir / f"{stem}.json"
    if not path.is_file():
        print(f"{path}: no metrics")
        return 1
    metrics = json.loads(path.read_text())
    print(f"{stem}:")
    for key, value in metrics.items():
        if any(key.endswith(figure) for figure in FIGURES):
            print(f"  {key} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
