# ----------------------------------------------------------------------
# run_database.py    layout database that a sign-off run read
# ----------------------------------------------------------------------

import hashlib
import pathlib


def run_database(run: pathlib.Path, report: dict, root: pathlib.Path, failure: type) -> pathlib.Path:
    """The run's layout database, unchanged since the run, or FAILURE raised."""
    report_path = run / "report.json"

    # An ECO's run also names its frozen start. The layout is the input
    # whose contents equal the run's own copy of it.
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    copy = run / "layout" / "final.odb"
    if len(databases) > 1 and copy.is_file():
        copy_digest = hashlib.sha256(copy.read_bytes()).hexdigest()
        databases = [name for name in databases if report["inputs"][name] == copy_digest]
    if len(databases) != 1:
        raise failure(f"{report_path} names {len(databases)} databases among its inputs that the run could have read")

    odb = root / databases[0]
    if not odb.is_file():
        raise failure(f"database {odb} not found")
    if hashlib.sha256(odb.read_bytes()).hexdigest() != report["inputs"][databases[0]]:
        raise failure(f"{odb} has changed since the sign-off run")
    return odb
