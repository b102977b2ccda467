# Port buffers and the placer's repair buffers come without supply connections.
global_connect
