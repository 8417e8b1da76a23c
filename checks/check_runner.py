"""Run a script's checks in turn and print PASS or FAIL for each."""

import traceback

SHOWN = 20


def run(runners, names, title, unreadable, **inputs):
    """The names of the checks that failed. A check that raises fails as one that cannot run."""
    failed = []
    for name in names:
        print(f"== {name}")
        try:
            failures = runners[name](**inputs)
        except unreadable as error:
            failures = [f"cannot run: {error}"]
        except Exception as error:
            traceback.print_exc()
            failures = [f"cannot run: {type(error).__name__} {error}"]
        for failure in failures[:SHOWN]:
            print(f"FAIL {name}: {failure}")
        if len(failures) > SHOWN:
            print(f"FAIL {name}: and {len(failures) - SHOWN} more")
        if failures:
            failed.append(name)
        else:
            print(f"PASS {name}")
    print(f"{title}: {'FAILED ' + ' '.join(failed) if failed else 'passed'}")
    return failed
