"""Shrinks a rendered layout picture for the documents."""
import sys

from PIL import Image


def main():
    source, target = sys.argv[1], sys.argv[2]
    image = Image.open(source).convert("RGB")
    width = 900
    height = round(image.height * width / image.width)
    image = image.resize((width, height), Image.LANCZOS).quantize(colors=64)
    image.save(target, optimize=True)


if __name__ == "__main__":
    main()
