"""Five worst setup and hold endpoints from a sign-off run's timing reports."""
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1]) / "timing"
for kind, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
    paths = []
    for report in sorted(folder.glob(f"*/{corner}/{kind}.rpt")):
        mode = report.parent.parent.name
        endpoint = None
        for line in report.read_text().splitlines():
            found = re.match(r"Endpoint: (\S+)", line)
            if found:
                endpoint = found.group(1)
            found = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if found:
                if endpoint is None:
                    sys.exit(f"slack without endpoint in {report}")
                paths.append((float(found.group(1)), mode, endpoint))
                endpoint = None
    if not paths:
        sys.exit(f"no {kind} paths under {folder} at {corner}")
    print(f"{kind} at {corner}")
    for slack, mode, endpoint in sorted(paths)[:5]:
        print(f"  {slack:8.4f}  {mode:5s}  {endpoint}")
