base 21652ac776489df3
final ef366613622b7ee6
