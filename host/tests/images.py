import os
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
OUTPUT = os.environ.get("HOST_BUILD", os.path.join(ROOT, "build", "host")) + "/images"

# name: textual configuration, ecppack options
VARIANTS = {
    "old": ("host_image_a.config", ["--usercode", str(0x43580102), "--compress"]),
    "new": ("host_image_b.config", ["--usercode", str(0x43580103), "--compress"]),
    "new-uncompressed": ("host_image_b.config", ["--usercode", str(0x43580103)]),
    "golden": ("host_image_a.config", ["--usercode", str(0x43580102), "--compress"]),
    "other-idcode": ("host_image_b.config", ["--usercode", str(0x43580103), "--idcode", str(0x41112043),
                                             "--compress"]),
    "other-idcode-uncompressed": ("host_image_b.config", ["--usercode", str(0x43580103),
                                                          "--idcode", str(0x41112043)]),
    "other-product": ("host_image_b.config", ["--usercode", str(0x12340103), "--compress"]),
    "release-1.1": ("host_image_b.config", ["--usercode", str(0x43580101), "--compress"]),
    "release-1.1-uncompressed": ("host_image_b.config", ["--usercode", str(0x43580101)]),
    "no-usercode": ("host_image_b.config", ["--compress"]),
    "master-spi": ("host_master_spi.config", ["--usercode", str(0x43580103), "--compress"]),
    "master-spi-uncompressed": ("host_master_spi.config", ["--usercode", str(0x43580103)]),
    "base-uncompressed": ("host_image_a.config", ["--usercode", str(0x43580103)]),
}


def image(name):
    path = os.path.join(OUTPUT, name + ".bit")
    if not os.path.exists(path):
        if shutil.which("ecppack") is None:
            raise RuntimeError("ecppack is not installed")
        config, options = VARIANTS[name]
        os.makedirs(OUTPUT, exist_ok=True)
        subprocess.run(["ecppack", os.path.join(CASES, config), path + ".part"] + options, check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        os.replace(path + ".part", path)
    with open(path, "rb") as handle:
        return handle.read()


def build_all(processes=2):
    os.makedirs(OUTPUT, exist_ok=True)
    waiting = [name for name in VARIANTS if not os.path.exists(os.path.join(OUTPUT, name + ".bit"))]
    running = []
    while waiting or running:
        while waiting and len(running) < processes:
            name = waiting.pop()
            config, options = VARIANTS[name]
            path = os.path.join(OUTPUT, name + ".bit")
            running.append((name, path, subprocess.Popen(
                ["ecppack", os.path.join(CASES, config), path + ".part"] + options,
                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)))
        name, path, process = running.pop(0)
        if process.wait() != 0:
            raise RuntimeError("ecppack failed on %s" % name)
        os.replace(path + ".part", path)


if __name__ == "__main__":
    build_all()
