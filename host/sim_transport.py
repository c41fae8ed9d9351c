import os
import shlex
import subprocess
import tempfile


class Transport:
    """The host side of the pipes of the flash update testbench; the argument is its command line."""

    def __init__(self, command):
        self.directory = tempfile.mkdtemp(prefix="flash_update_")
        self.request_path = os.path.join(self.directory, "requests")
        self.answer_path = os.path.join(self.directory, "answers")
        os.mkfifo(self.request_path)
        os.mkfifo(self.answer_path)
        arguments = shlex.split(command) + ["+requests=" + self.request_path, "+answers=" + self.answer_path]
        self.process = subprocess.Popen(arguments)
        self.requests = open(self.request_path, "w")
        self.answers = open(self.answer_path, "r")
        self.time = 0

    def exchange(self, line):
        self.requests.write(line + "\n")
        self.requests.flush()
        answer = self.answers.readline().split()
        if not answer:
            raise OSError("the testbench closed its pipe")
        self.time = int(answer[-1])
        return answer

    def write(self, address, value):
        answer = self.exchange("W %x %x" % (address, value))
        return None if answer[0] == "N" else int(answer[1])

    def read(self, address):
        answer = self.exchange("R %x" % address)
        if answer[0] == "N":
            return None, None
        return int(answer[1]), int(answer[2], 16)

    def wait_event(self, code, timeout):
        answer = self.exchange("E %x %d" % (code, int(timeout * 1e9)))
        return int(answer[1], 16) if answer[0] == "V" else None

    def now(self):
        return self.time / 1e9

    def sleep(self, seconds):
        if seconds > 0:
            self.exchange("S %d" % int(round(seconds * 1e9)))

    def close(self):
        self.requests.write("Q\n")
        self.requests.flush()
        status = self.process.wait()
        self.requests.close()
        self.answers.close()
        for path in (self.request_path, self.answer_path):
            os.unlink(path)
        os.rmdir(self.directory)
        return status
