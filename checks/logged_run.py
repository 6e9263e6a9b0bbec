# Simulator run with a log and a time limit

import os
import shutil
import signal
import subprocess


def link_folders(work, folders, root):
    """Link each data folder below `root` into the run's folder `work`, in
    place of whatever stands there, a folder copied from an earlier run too."""
    for folder in folders:
        link = work / folder.relative_to(root)
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.is_file():
            link.unlink()
        elif link.exists():
            shutil.rmtree(link)
        link.symlink_to(folder)


def run_logged(command, log_path, timeout, shown, cwd=None):
    """Run a command into its log, echo the lines that `shown` matches, and
    stop its process group after `timeout` seconds. Returns the exit status
    (None if the run did not end), the lines and a problem text or None."""
    lines = []
    status = None
    timed_out = False
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True, cwd=cwd)
        except OSError as error:
            return None, [], f"cannot start the simulator: {error}"

        # Stop the run's own process group when it overruns its time
        def overrun(signum, frame):
            raise TimeoutError

        signal.signal(signal.SIGALRM, overrun)
        signal.alarm(timeout)
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if shown.search(line):
                    print(f"  {line}", flush=True)
            status = process.wait()
        except TimeoutError:
            timed_out = True
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        finally:
            signal.alarm(0)
    if timed_out:
        return None, lines, f"no end after {timeout} s"
    return status, lines, None
