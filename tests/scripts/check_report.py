# ============================================================================
# check_report.py: results and open items of the project's own checks
# ============================================================================
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, ok, detail):
        self.results.append((name, ok, detail))
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        return ok

    @staticmethod
    def info(text):
        print(f"      {text}")

    def close(self, title, prefix, listed, suffix=""):
        """Print the verdict and give the exit code.

        An item's key is the prefix, its name with '_' for '/', and the
        suffix. A miss whose key is listed in signoff/pending stays open and
        printed. A listed row with nothing failing under it is itself a
        failure, as in the sign-off.
        """
        keys = {name: prefix + name.replace("/", "_") + suffix for name, _, _ in self.results}
        missed = [name for name, ok, _ in self.results if not ok]
        still_open = [name for name in missed if keys[name] in listed and name != "run"]
        stale = sorted(listed - {keys[name] for name in missed})
        for key in stale:
            print(f"FAIL  pending                      {key} is listed in signoff/pending but nothing fails under it")
        for name in still_open:
            print(f"OPEN  {name:<28} listed in signoff/pending as {keys[name]}")
        failed = len(missed) - len(still_open) + len(stale)
        print(f"{title}: {len(self.results) - len(missed)} passed, {len(still_open)} open, {failed} failed")
        return 1 if failed or not self.results else 0


def pending_keys(prefix, path=None):
    """Keys of signoff/pending that belong to one of the project's checks: no colon, and the check's prefix."""
    path = Path(path) if path else PROJECT / "signoff" / "pending"
    if not path.is_file():
        return set()
    keys = (line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#"))
    return {key for key in keys if ":" not in key and key.startswith(prefix)}
