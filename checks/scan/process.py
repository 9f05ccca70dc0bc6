# Streamed tool runs

import subprocess
import threading


# Run a command, show the lines that a filter picks, and fail on a time-out
def run(command, log, timeout, pick, show, folder=None):
    lines = []
    expired = threading.Event()
    with open(log, "w") as handle:
        process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=folder)

        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            if pick(line):
                show(line.rstrip())
        process.wait()
        timer.cancel()
    if expired.is_set():
        return f"timed out after {timeout} s", lines
    if process.returncode != 0:
        return f"exited with {process.returncode}", lines
    return None, lines
