# Base revision: nothing beyond the shared configuration
