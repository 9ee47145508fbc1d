#!/usr/bin/env python3
"""Documentation check: every reStructuredText file given parses with docutils.

Any docutils message at warning level or above (a malformed table, a broken
title underline, an unknown role) fails the file.  Exit status 0 when every
file parses cleanly, 1 when any file has a message, 2 when a file is missing
or docutils cannot be imported.
"""
import io
import sys


def main(paths):
    try:
        import docutils.core
        import docutils.utils
    except ImportError as error:
        print(f"check_docs: docutils is not installed ({error})")
        return 2
    if not paths:
        print("check_docs: no files given")
        return 2
    failed = 0
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            print(f"check_docs: {path}: cannot read ({error})")
            return 2
        stream = io.StringIO()
        settings = {
            "report_level": docutils.utils.Reporter.WARNING_LEVEL,
            "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
            "warning_stream": stream,
            "file_insertion_enabled": False,
            "raw_enabled": False,
        }
        docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
        messages = stream.getvalue().strip()
        if messages:
            failed += 1
            print(f"FAIL {path}")
            for line in messages.splitlines():
                print(f"  {line}")
        else:
            print(f"ok   {path}")
    print(f"check_docs: {len(paths) - failed} of {len(paths)} files parse")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
